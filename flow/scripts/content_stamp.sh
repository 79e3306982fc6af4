#!/usr/bin/env bash
# Content stamp for one flow stage
set -euo pipefail

stamp=$1
configs=$2
first=$3
last=$4
shift 4
if [ -z "$configs" ]; then
  echo "content_stamp: no config file for $(basename "$stamp")" >&2
  exit 2
fi

# Hash the inputs and the stage's part of the level's config files
# An outline's own file includes config.mk and is cut at the same headings
# after it.
mkdir -p "$(dirname "$stamp")"
{
  if [ $# -gt 0 ]; then sha256sum "$@"; fi
  awk -v first="$first" -v last="$last" '
    FNR == 1 { on = (first == "") }
    first != "" && $0 == "# " first { on = 1 }
    last != "" && $0 == "# " last { on = 0 }
    on' $configs
} > "$stamp.new"

# Replace the stamp only when the content differs
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "flow: $(basename "$stamp") changed"
fi
