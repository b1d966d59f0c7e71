#!/bin/sh
# usage: tools/sim_netlist.sh FILE_LIST TOP
# a gate-level run in four states without specify blocks; errors end the run with a nonzero exit
exec poppy sim -nospecify --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" --error-exit 1 -f "$1" --top "$2"
