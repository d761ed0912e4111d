#!/bin/bash
# set_wire_type (flow/wire_type.tcl) on a small wire; TECH_LEF and SC_LEF
# come from the make target check-wire-type.
set -euo pipefail
here=$(dirname "$0")
openroad -no_init -no_splash -exit "$here/test.tcl"
