#!/bin/sh
set -e
mkdir -p "$1"
cp rtl/*.sv "$1"/
sed -i 's/^      upd_valid <= 1'"'"'b0;$/      upd_valid <= upd_valid;/' "$1"/eft_updout.sv
if cmp -s rtl/eft_updout.sv "$1"/eft_updout.sv; then
  echo "FAIL drop_reset: the upd_valid reset was not found in rtl/eft_updout.sv"
  exit 1
fi
diff rtl/eft_updout.sv "$1"/eft_updout.sv || true
