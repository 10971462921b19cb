#!/bin/sh
set -e

# mem_arvalid of the fill engine holds its old value in reset instead of clearing
sed 's/^\( *\)mem_arvalid <= 1'"'"'b0;/\1mem_arvalid <= mem_arvalid;/' "$1" > "$2"
test "$(grep -c 'mem_arvalid <= mem_arvalid;' "$2")" -eq 1
