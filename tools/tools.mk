# Tool commands and their thread counts

SYNTH_THREADS := 4
PNR_THREADS := 4
SIM_THREADS := 2
EQUIV_THREADS := 4

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REF := gatesyn ref
SYNTH_VERSION := $(shell $(SYNTH) --version)
# a synthesis log must report the register check and the proof of its own netlist
SYNTH_LOG_CHECK := grep -E 'FLOW-040|PROOF-001'

# place and route; flow/flow.mk adds -threads from FLOW_THREADS
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version)
FLOW_THREADS := $(PNR_THREADS)

# simulation
SIM := poppy sim --threads $(SIM_THREADS)

# equivalence
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version)
EQUIV_SCRIPT := tools/eqcheck/prove.sh
EQUIV_JOB = tools/eqcheck/$(1).yaml
EQUIV_BUDGET_S := 3600
EQUIV_PLACED_SCRIPT := tools/eqcheck/prove_placed.sh
EQUIV_PLACED_JOB = tools/eqcheck/$(1)_placed.yaml
# the top's netlist against the RTL of another commit, every point proved
EQUIV_GATES_SCRIPT := tools/eqcheck/prove_gates.sh
# two netlists of the top register by register; the job is cells (every
# point paired, for a pass) or enables (every register that differs listed)
EQUIV_PAIRED_SCRIPT := tools/eqcheck/prove_paired.sh
EQUIV_PAIRED_JOB = tools/eqcheck/elnath_rcu_paired_$(1).yaml
EQUIV_PASSED := python3 tools/eqcheck/check_report.py
EQUIV_DIFFERENCES := python3 tools/eqcheck/differences.py

# sign-off
SIGNOFF := signoff

# simulation for the project's own checks, in four states with the kit's cell
# models and without their timing
CHECK_SIM := $(SIM) -nospecify --timescale 1ns/1ps

# gate-level simulation of the final netlists for power, with activity dumps
POWER_SIM_THREADS := 2
POWER_SIM := poppy verilate -j $(POWER_SIM_THREADS) --binary --timing --trace --trace-underscore \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale 1ns/1ps --x-assign unique --x-initial unique -O1
