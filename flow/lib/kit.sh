#!/bin/bash
# Run-time Liberty copies

set -euo pipefail

out=$1
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out"

# unpack the standard cells for every Vt and corner
for vt in RVT LVT SLVT; do
  for corner in SS FF TT; do
    for group in AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122 SEQ_220123; do
      file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group%_*}_${vt}_${corner}_nldm_${group#*_}.lib*)
      name=$(basename "$file" .gz)
      case $file in
        *.gz) gunzip -c "$file" > "$out/$name" ;;
        *) cp "$file" "$out/$name" ;;
      esac
    done
  done
done

# copy the memories, which have a typical view only
for macro in fakeram_256x128 fakeram7_256x256 fakeram7_2048x39; do
  cp "$platform/lib/NLDM/$macro.lib" "$out/"
done

echo "kit: $(ls "$out" | wc -l) Liberty files in $out"
