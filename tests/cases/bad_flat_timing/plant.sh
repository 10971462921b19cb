#!/bin/sh
set -e

# Core clock cut from 943 ps to 700 ps, so that setup fails at slow
sed 's/^create_clock -name clk -period 943 /create_clock -name clk -period 700 /' "$1" > "$2"
test "$(grep -c '^create_clock -name clk -period 700 ' "$2")" -eq 1
