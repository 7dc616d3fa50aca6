#!/bin/sh
# Damaged inputs for the project checks. Each damage writes DEST, which may
# be SOURCE itself in a throw-away copy of the project.
# Usage: tests/checks/make_bad_inputs.sh DAMAGE SOURCE DEST
set -eu

damage=$1
source=$2
dest=$3
mkdir -p "$(dirname "$dest")"

case $damage in
  utilisation|slvt|free_running|scan|clock_branch|clock_leaf|spare_cluster|spare_tie)
    env DAMAGE="$damage" SOURCE="$source" DEST="$dest" SCAN_CHAINS="${SCAN_CHAINS:-build/flow/scan_chains.txt}" \
      openroad -exit -no_init tests/checks/damage.tcl
    ;;
  reset)
    # RTL folder with the reset of the allowance port's valid flop removed
    if [ "$source" != "$dest" ]; then
      rm -rf "$dest"
      cp -r "$source" "$dest"
    fi
    perl -0pi -e "s/if \(core_reset\) begin\n(\s*)out_valid <= 1'b0;/if (1'b0) begin\n\$1out_valid <= 1'b0;/" "$dest/tra_alw_out.v"
    grep -q "if (1'b0) begin" "$dest/tra_alw_out.v"
    echo "reset of out_valid removed in $dest/tra_alw_out.v"
    ;;
  *)
    echo "make_bad_inputs: no damage named $damage" >&2
    exit 1
    ;;
esac
