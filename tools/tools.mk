# SYNTHESIS
SYNTH_EXE = gatesyn
SYNTH = $(SYNTH_EXE) $(PROJECT)/tools/synth.tcl

# PLACE AND ROUTE
# The stock flow runs every stage on laypnr, which takes OpenROAD's commands and Tcl.
PNR_EXE = /usr/local/bin/laypnr
OPENROAD_EXE = $(PNR_EXE)

# PICTURES
# laypnr draws no picture, and OpenROAD can't read its databases, so the picture is drawn from a DEF.
IMAGE_EXE = openroad

# SIMULATION AND EQUIVALENCE
SIM_EXE = poppy
EQUIV_EXE = eqcheck
