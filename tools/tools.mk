# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Every run takes the same thread count, so that repeated runs give the same results
THREADS := 4

# Versions, part of every stage's key so that a new tool reruns the flow
TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version)

# Synthesis of one level: $(SYNTH_CMD) TOP OUTPUT_FOLDER [PARAMETER=VALUE ...]
SYNTH_CMD = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# One stage script of the layout flow: $(PNR_CMD) SCRIPT
PNR_CMD = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence of a placed netlist with its RTL: $(EQUIV_CMD) TOP SYNTHESIS_FOLDER NETLIST OUTPUT_FOLDER
EQUIV_CMD = THREADS=$(THREADS) tools/equiv.sh

# Open tools for the GDS merge and the layout pictures
GDS_CMD = klayout -zz -r
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit scripts/picture.tcl

# Simulation runs of the scan shift and reset checks
# The scripts fill in {files}, a file list in which "-v FILE" marks a cell library, {top}, the bench, and {args},
# its plusargs. Timing checks and specify paths stay off, since both checks run the cells at zero delay.
SIM_RUN = $(SIM) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps -f {files} --top {top} {args}

# Open timer for flat timing: $(TIMER_CMD) SCRIPT
# laypnr's timer counts an output budget given from a reference register's clock pin from that pin's
# late arrival in hold checks as well, where the sign-off timer takes the early one: on the same
# netlist, parasitics and constraints it read -11.9 ps of shift hold at FF on tx_data[32], and the
# sign-off timer +8.6 ps.
TIMER_CMD = sta -no_init -no_splash -threads $(THREADS) -exit
