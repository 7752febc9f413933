nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# Slow corner, RVT first for the time unit, macros last. Synthesis maps to RVT
# and LVT and leaves SLVT to repair after placement, which a check must read.
cell_libs() {
  for vt in "$@"; do
    echo "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    echo "$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    echo "$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    echo "$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    echo "$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  done
}
macro_libs() {
  for macro in fakeram7_64x28 fakeram_256x128 fakeram7_64x256; do
    echo "$nldm/$macro.lib"
  done
}
synth_libs=($(cell_libs RVT LVT) $(macro_libs))
check_libs=($(cell_libs RVT LVT SLVT) $(macro_libs))

# Partitions stand as black boxes in the top's netlist.
partitions() {
  if [ "$1" = dedup_top ]; then
    echo chunker hash_lane
  fi
}
