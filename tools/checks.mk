# CHECK SIMULATIONS
# Four-state runs from an all-unknown start. The netlist runs take the kit's cell models without
# their timing. The exit status is written into the log, where the verdict script reads it.
CHECK_SIM = $(SIM_EXE) sim --threads 1 --build-threads 1 --seed 1
CHECK_SIM_NETLIST = -nospecify

# run_check_sim: log, bench top, defines, files (the include folder is the log's)
define run_check_sim
@mkdir -p $(dir $(1))
-cd $(dir $(1)) && $(CHECK_SIM) --top $(2) -I $(dir $(1)) $(addprefix -D,$(3)) $(4) > $(1) 2>&1; echo "simulator exit $$?" >> $(1)
endef

# FLAT TIMING
# The router's own timer reads both levels and their parasitics, with read_spef -path for the
# slices, in one session a corner.
CHECK_STA = $(PNR_EXE) -no_init -no_splash -threads 2 -exit

# run_check_sta: log, script, environment
define run_check_sta
@mkdir -p $(dir $(1))
-$(3) $(CHECK_STA) $(2) > $(1) 2>&1; echo "timer exit $$?" >> $(1)
endef
