// Build configuration of the pacer, shared by the top and the slice.
package pacer_config_pkg;

  localparam int FLOWS_PER_SLICE = 4096;

endpackage
