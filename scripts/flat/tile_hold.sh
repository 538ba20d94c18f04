#!/bin/bash
# ------------------------------------------------------------------
# tile_hold.sh
# One tile_hold.tcl session: a view at one corner
# ------------------------------------------------------------------
# bash scripts/flat/tile_hold.sh CORNER flat OUT.json
# bash scripts/flat/tile_hold.sh CORNER VIEW_DIR OUT.json
# VIEW_DIR holds attn_tile_CORNER.lib; "flat" reads the tile's netlist
# and parasitics instead. The log goes beside OUT.json.

set -euo pipefail
corner=$1
view=$2
out=$3

TOP_RUN=${TOP_RUN:-build/signoff/fascia_attn.full}
TILE_RUN=${TILE_RUN:-build/signoff/attn_tile.full}
LIB_DIR=${LIB_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}

# libraries by corner, as checks_flat.mk lists them
libs=""
for vt in RVT LVT SLVT; do
  libs="$libs $LIB_DIR/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
  libs="$libs $LIB_DIR/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
  libs="$libs $LIB_DIR/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
  libs="$libs $LIB_DIR/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
  libs="$libs $LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
done
libs="$libs $LIB_DIR/fakeram_256x128.lib"

export FLAT_CORNER=$corner FLAT_TOP=fascia_attn FLAT_TOP_PARASITICS=$TOP_RUN/parasitics
export FLAT_SDC=constraints/fascia_attn.func.sdc FLAT_MODE=func
export FLAT_OUT=$(dirname "$out") HOLD_OUT=$out
mkdir -p "$FLAT_OUT"

if [ "$view" = flat ]; then
  export FLAT_LIBS="$libs" FLAT_NETLISTS="$TOP_RUN/layout/final.v $TILE_RUN/layout/final.v"
  export FLAT_BLOCK=attn_tile FLAT_BLOCK_INSTANCES="u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7"
  export FLAT_BLOCK_PARASITICS=$TILE_RUN/parasitics
else
  export FLAT_LIBS="$libs $view/attn_tile_$corner.lib" FLAT_NETLISTS=$TOP_RUN/layout/final.v FLAT_BLOCK=
fi

sta -no_init -no_splash -threads 1 -exit scripts/flat/tile_hold.tcl > "${out%.json}.log" 2>&1
grep '^tile ' "${out%.json}.log"
