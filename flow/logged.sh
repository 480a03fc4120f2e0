#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# logged.sh  --  Run a command with its output copied to a log
# ----------------------------------------------------------------------------

set -o pipefail
log=$1
shift
"$@" 2>&1 | tee "$log"
