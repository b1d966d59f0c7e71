SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# pinned thread counts, so that runs repeat
SYNTH_THREADS := 8
PNR_THREADS := 8
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1800

export SYNTH PNR EQUIV SYNTH_THREADS PNR_THREADS EQUIV_THREADS EQUIV_BUDGET_S

# commands that the Makefile calls
synthesize = $(SYNTH) tools/synth.tcl
place_and_route = $(PNR) -exit
prove_equal = tools/equiv.sh
prove_release_equal = tools/equiv_release.sh
prove_modules_equal = tools/equiv_modules.sh

# one bench run in the four-state simulator; the kit's sequential cell models supply the clock gate
simulate = $(SIM) sim --timescale 1ns/1ps --top itx_tb --seed 1

# gate-level scan shift, and four-state runs of the power-up reset bench on RTL or a netlist
simulate_netlist = tools/sim_netlist.sh
simulate_four_state = tools/sim_four_state.sh
