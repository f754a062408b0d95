#!/usr/bin/env bash
set -euo pipefail
export PICTURE_DEF="$(mktemp --suffix=.def)"
trap 'rm -f "$PICTURE_DEF"' EXIT
# the supply grid covers everything else at this scale, so it is left out of the picture
sed '/^SPECIALNETS/,/^END SPECIALNETS/d' "$1" > "$PICTURE_DEF"
export PICTURE_PNG="$(realpath -m "$2")"
export PLATFORM_DIR="$FLOW_HOME/platforms/asap7"
export QT_QPA_PLATFORM=offscreen
mkdir -p "$(dirname "$PICTURE_PNG")"
openroad -no_init -exit "$(dirname "$0")/layout_picture.tcl" > /dev/null
test -s "$PICTURE_PNG"
