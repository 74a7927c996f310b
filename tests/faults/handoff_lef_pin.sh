#!/bin/sh
# ----------------------------------------------------------------------------
# handoff_lef_pin.sh
# Hand-off LEF with the tdo pin moved 10 um east
# ----------------------------------------------------------------------------

set -e
handoff_dir=${HANDOFF_DIR:-build/shrikebill/handoff}
lef=$handoff_dir/shrikebill.lef

awk '/^  PIN tdo$/ { pin = 1 }
     /^  END tdo$/ { pin = 0 }
     pin && $1 == "RECT" { $2 += 10; $4 += 10; $0 = "        " $0 }
     { print }' "$lef" > "$lef.fault"
mv "$lef.fault" "$lef"
echo "handoff_lef_pin: pin tdo of $lef moved 10 um east"
