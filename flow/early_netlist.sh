#!/bin/bash
# usage: flow/early_netlist.sh LEVEL OUT.v
# A quick mapped netlist of one level for signoff's early run, with the
# partitions left as black boxes at the top. It is not the flow's netlist.
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
out=$2
work=build/early/$level
mkdir -p "$work/lib" "$(dirname "$out")"

# run-time copies of the slow corner's Liberty, which yosys reads unpacked
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for group in SEQ_RVT_SS_nldm_220123 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120; do
    source=$(ls $nldm/asap7sc7p5t_$group.lib* | head -1)
    copy=$work/lib/asap7sc7p5t_$group.lib
    [ -s "$copy" ] || { case $source in *.gz) gunzip -c "$source" > "$copy" ;; *) cp "$source" "$copy" ;; esac; }
    libs="$libs -liberty $copy"
done
seq=$work/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

design=design.json
[ "$level" = mardan_tc ] || design=designs/$level.json
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")

macros=""
for macro in fakeram_256x128 fakeram7_64x256 fakeregfile_64x64; do
    macros="$macros read_liberty -lib $nldm/$macro.lib;"
done

blackboxes=""
[ "$level" = mardan_tc ] && blackboxes="--blackboxed-module tc_tag --blackboxed-module tc_bank"

TMPDIR=/tmp yosys -q -l "$work/synth.log" -p "
read_liberty -lib $seq
$macros
read_slang $files --top $level $blackboxes
hierarchy -top $level
chformal -remove
synth -flatten -top $level
opt_clean -purge
dfflegalize -cell \$_DFF_P_ 01
dfflibmap -liberty $seq -dont_use DFFHQx4_ASAP7_75t_R
abc -D 909 $libs -dont_use DFFHQx4_ASAP7_75t_R
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
opt_clean -purge
splitnets -ports
stat
write_verilog -noattr -noexpr $out
"
test -s "$out"

# local parameters of a black box come out as overrides, which the partitions never take
perl -0pi -e 's/\b(tc_tag|tc_bank) #\((?:\s*\.\w+\([^()]*\),?)*\s*\)/$1/g' "$out"
