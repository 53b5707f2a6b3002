#!/bin/sh
top=$1
log=$2
shift 2

# Specify blocks off: the checks run the netlist without delays.
poppy sim -nospecify --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" --top "$top" "$@" > "$log" 2>&1
