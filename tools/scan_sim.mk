# Scan shift simulator

# Poppy compiles and runs the bench in one call, in four states, so that an open scan input shows
# as an unknown. The script appends the file list.
POPPY := /usr/local/bin/poppy
SCAN_SIMULATOR = $(POPPY) sim --top scan_shift_tb --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) -f
