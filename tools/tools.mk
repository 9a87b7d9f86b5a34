# COMMANDS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
IMAGE := openroad
SIGNOFF := signoff

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# The router leaves nets of ports under case analysis unbuffered unless told,
# and scan_en is one of them.
export REPAIR_DESIGN_FLAGS := -case_ports

# PICTURES
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(IMAGE) -no_init -no_splash -exit

# TIMING VIEWS
# The router's own write_timing_model leaves the slice's clock insertion out
# of its clock-to-output arcs (see tools/README.rst), so OpenROAD writes the
# views.
VIEW := openroad
VIEW_RUN = $(VIEW) -no_init -no_splash -threads $(THREADS) -exit

# GDS MERGE
STREAM := klayout
STREAM_RUN = $(STREAM) -zz -r
