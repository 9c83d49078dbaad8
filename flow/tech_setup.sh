#!/bin/sh
# Writes the run-time technology lists into build/tech/ (or the folder given).
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/tech}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
withdrawn="fakeram_256x128"

fail() {
  echo "tech_setup: $*" >&2
  exit 1
}

need() {
  [ -r "$1" ] || fail "missing $1"
  echo "$1"
}

[ -d "$platform/lef" ] || fail "no ASAP7 platform at $platform"
mkdir -p "$out"
tmp=$(mktemp -d "$out/.tech.XXXXXX")
trap 'rm -rf "$tmp"' EXIT

# TECHNOLOGY AND CELLS
tech_lef=$(need "$platform/lef/asap7_tech_1x_201209.lef")
lib_dir=$platform/lib/NLDM

cell_lefs=""
cell_gds=""
for tag in L SL R; do
  cell_lefs="$cell_lefs $(need "$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")"
  cell_gds="$cell_gds $(need "$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")"
done

# Liberty of one threshold flavour at one corner, in the order the kit lists them.
cell_libs() {
  vt=$1
  corner=$2
  files=""
  for group in AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz; do
    kind=${group%%_*}
    rest=${group#*_}
    files="$files $(need "$lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${rest}")"
  done
  echo "$files"
}

echo "PLATFORM_DIR = $platform" >"$tmp/cells.mk"
echo "TECH_LEF = $tech_lef" >>"$tmp/cells.mk"
echo "CELL_LEFS =$cell_lefs" >>"$tmp/cells.mk"
echo "CELL_GDS =$cell_gds" >>"$tmp/cells.mk"
echo "set platform_dir $platform" >"$tmp/cells.tcl"
echo "set tech_lef $tech_lef" >>"$tmp/cells.tcl"
echo "set cell_lefs [list$cell_lefs]" >>"$tmp/cells.tcl"
echo "set cell_gds [list$cell_gds]" >>"$tmp/cells.tcl"
for vt in LVT SLVT RVT; do
  for corner in SS TT FF; do
    libs=$(cell_libs $vt $corner)
    echo "CELL_LIBS_${vt}_${corner} =$libs" >>"$tmp/cells.mk"
    echo "set cell_libs(${vt},${corner}) [list$libs]" >>"$tmp/cells.tcl"
  done
done

# MACROS
# Every macro that the kit ships, less the withdrawn shapes.
names=""
for lef in "$platform"/lef/fakeram*.lef "$platform"/lef/fakeregfile*.lef; do
  name=$(basename "$lef" .lef)
  case " $withdrawn " in
    *" $name "*) continue ;;
  esac
  names="$names $name"
done
[ -n "$names" ] || fail "no macros found in $platform/lef"

# A macro's Liberty stands for every corner where the kit has only one view.
corner_lib() {
  name=$1
  corner=$2
  if [ -r "$lib_dir/${name}_${corner}.lib" ]; then
    echo "$lib_dir/${name}_${corner}.lib"
  else
    need "$lib_dir/$name.lib"
  fi
}

# The kit ships no GDS for its fake memories, so an empty entry is normal here.
macro_gds() {
  for file in "$platform/gds/$1.gds" "$platform/gds/$1.gds.gz"; do
    if [ -r "$file" ]; then
      echo "$file"
      return
    fi
  done
}

macro_model() {
  for file in "$platform/verilog/$1.v" "$platform/verilog/$1.sv"; do
    if [ -r "$file" ]; then
      echo "$file"
      return
    fi
  done
}

all_lefs=""
all_gds=""
all_ss=""
all_tt=""
all_ff=""
{
  echo "MACRO_WITHDRAWN = $withdrawn"
  echo "MACRO_NAMES =$names"
  for name in $names; do
    lef=$(need "$platform/lef/$name.lef")
    ss=$(corner_lib "$name" SS)
    tt=$(corner_lib "$name" TT)
    ff=$(corner_lib "$name" FF)
    gds=$(macro_gds "$name")
    echo "${name}_LEF = $lef"
    echo "${name}_LIB_SS = $ss"
    echo "${name}_LIB_TT = $tt"
    echo "${name}_LIB_FF = $ff"
    echo "${name}_GDS = $gds"
    echo "${name}_MODEL = $(macro_model "$name")"
    all_lefs="$all_lefs $lef"
    all_ss="$all_ss $ss"
    all_tt="$all_tt $tt"
    all_ff="$all_ff $ff"
    [ -z "$gds" ] || all_gds="$all_gds $gds"
  done
  echo "MACRO_LEFS =$all_lefs"
  echo "MACRO_LIBS_SS =$all_ss"
  echo "MACRO_LIBS_TT =$all_tt"
  echo "MACRO_LIBS_FF =$all_ff"
  echo "MACRO_GDS =$all_gds"
  echo "MACRO_GDS_ALLOW_EMPTY = fakeram.* fakeregfile.*"
} >"$tmp/macros.mk"

{
  echo "set macro_withdrawn [list $withdrawn]"
  echo "set macro_names [list$names]"
  for name in $names; do
    echo "set macro_lef($name) $platform/lef/$name.lef"
    echo "set macro_lib($name,SS) $(corner_lib "$name" SS)"
    echo "set macro_lib($name,TT) $(corner_lib "$name" TT)"
    echo "set macro_lib($name,FF) $(corner_lib "$name" FF)"
    echo "set macro_gds($name) [list $(macro_gds "$name")]"
    echo "set macro_model($name) [list $(macro_model "$name")]"
  done
} >"$tmp/macros.tcl"

# A withdrawn shape that leaks into a list is a set-up fault, not a warning.
for shape in $withdrawn; do
  if cat "$tmp"/*.mk "$tmp"/*.tcl | grep -v -e '^MACRO_WITHDRAWN' -e '^set macro_withdrawn' | grep -q "$shape"; then
    fail "withdrawn shape $shape left in the lists"
  fi
done
grep -q '^set macro_withdrawn' "$tmp/macros.tcl" || fail "macros.tcl incomplete"

for file in cells.mk cells.tcl macros.mk macros.tcl; do
  if ! cmp -s "$tmp/$file" "$out/$file"; then
    mv "$tmp/$file" "$out/$file"
  fi
done
echo "tech_setup: wrote$(printf ' %s' cells.mk cells.tcl macros.mk macros.tcl) in $out ($(echo $names | wc -w) macros)"
