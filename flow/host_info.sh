#!/bin/bash
# Host and tool versions of a build, for its run record
set -e
lscpu | awk -F: '/^Model name|^CPU family|^Model:|^Thread\(s\) per core|^Socket/ {gsub(/^ +/, "", $2); print $1 ": " $2}'
echo "cores: $(nproc)"
echo "memory: $(free -g | awk '/^Mem/ {print $2}') GiB"
echo "kernel: $(uname -r)"
echo "openroad: $(openroad -version 2>&1 | head -1) (binary $(sha256sum "$(command -v openroad)" | cut -c1-16))"
echo "yosys: $(yosys -V)"
echo "klayout: $(klayout -v)"
echo "verilator: $(verilator --version)"
echo "iverilog: $(iverilog -V 2>&1 | head -1)"
echo "python: $(python3 --version)"
echo "signoff: $(signoff --version)"
echo "sdc library: $(sha256sum /opt/signoff/sdc.tcl | cut -c1-16)"
