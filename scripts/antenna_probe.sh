#!/usr/bin/env bash
# Stricter antenna probe
# The kit's antenna deck gives a gate credit for any driver that a higher
# metal joins. This copy gives no credit to diodes of 0.16 um2 or less, so a
# gate whose only protection is a small diode, or a block's driver seen
# through an abstract, shows its full ratio. A ratio up to 220 against the
# limit of 200 may stand. Run as antenna_probe.sh GDS TOPCELL WORKDIR. The
# deck writes its report relative to the GDS's folder, so the folder is made
# absolute.
set -euo pipefail
if [[ $# -ne 3 ]]; then
  echo "antenna_probe: usage: antenna_probe.sh GDS TOPCELL WORKDIR" >&2
  exit 2
fi
gds=$(realpath "$1")
top=$2
workdir=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [[ ! -f $gds || ! -f $decks/antenna.drc ]]; then
  echo "antenna_probe: FAIL missing $gds or $decks/antenna.drc"
  exit 1
fi
mkdir -p "$workdir"
workdir=$(realpath "$workdir")

# Write the stricter deck and make sure each edit took
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$workdir/strict.drc"
for edit in '"d" => diode' 'area(d) > 0.16 ? 0 : area' "script_dir = '$decks'"; do
  if ! grep -qF "$edit" "$workdir/strict.drc"; then
    echo "antenna_probe: FAIL the kit's deck no longer takes the edit $edit"
    exit 1
  fi
done

# Run the deck and summarize its report
echo "antenna_probe: checking $gds ($top)"
rm -f "$workdir/antenna.lyrdb"
timeout 7200 klayout -b -r "$workdir/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$workdir/antenna.lyrdb" >"$workdir/klayout.log" 2>&1
python3 "$(dirname "$0")/antenna_probe_summary.py" "$workdir/antenna.lyrdb"
