package pacer_config_pkg;

  localparam int FLOWS_PER_SLICE = 2048;

endpackage
