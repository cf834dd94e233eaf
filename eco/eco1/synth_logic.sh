#!/usr/bin/env bash
# Maps the stall counters onto the cells of the released netlist: LVT first, flops as DFFHQNx1,
# which the layout stage swaps for SDFHx1 as the base's scan stage does. ABC reads no compressed
# Liberty, so the kit's files are unpacked into the work folder.
set -euo pipefail
: "${LIB_DIR:?}" "${ECO1_DIR:?}" "${WORK:?}" "${OUTPUT:?}"
mkdir -p "$WORK"
liberty=()
for lib in "$LIB_DIR"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_LVT_SS_*.lib.gz; do
  name=$WORK/$(basename "$lib" .gz)
  gzip -dc "$lib" > "$name"
  liberty+=(-liberty "$name")
done
seq=$(ls "$LIB_DIR"/asap7sc7p5t_SEQ_LVT_SS_*.lib)

yosys -q -l "$WORK/synth.log" -p "
  read_slang $ECO1_DIR/stall_counters.sv
  synth -top eco1_stall_counters -flatten
  splitnets
  rename -wire t:\$_SDFF*
  rename -wire t:\$_DFF*
  dfflibmap -liberty $seq -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFHQNx2_ASAP7_75t_L -dont_use DFFHQNx3_ASAP7_75t_L
  abc ${liberty[*]} -D 1250 -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* -dont_use DFF* -dont_use DHL* -dont_use DLL*
  opt_clean -purge
  tee -o $WORK/stat.txt stat
  write_json $OUTPUT
"
