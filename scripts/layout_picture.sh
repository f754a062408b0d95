#!/usr/bin/env bash
set -euo pipefail
export PICTURE_DEF="$(mktemp --suffix=.def)"
trap 'rm -f "$PICTURE_DEF"' EXIT
# wires, the supply grid and its pins, and fill cover everything else at this scale, so they are
# left out; the display controls of the picture script act only in the GUI
sed -e '/^SPECIALNETS/,/^END SPECIALNETS/d' -e '/^NETS/,/^END NETS/d' -e '/^PINS/,/^END PINS/d' \
  -e '/^ *- [^ ]* \(FILLER\|DECAP\)[A-Za-z0-9_]* /d' "$1" > "$PICTURE_DEF"
export PICTURE_PNG="$(realpath -m "$2")"
export PLATFORM_DIR="$FLOW_HOME/platforms/asap7"
export QT_QPA_PLATFORM=offscreen
mkdir -p "$(dirname "$PICTURE_PNG")"
openroad -no_init -exit "$(dirname "$0")/layout_picture.tcl" > /dev/null
test -s "$PICTURE_PNG"
