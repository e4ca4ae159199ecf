# TIMING VIEW OF ONE CORNER
# Each corner's view is written in a session of its own, because with both corners loaded the
# fast view takes the slow clock to output. The timing model also counts the clock port's
# driving cell into every arc, so the constraints are read with their driving cells left out.
if {[info exists ::env(FINISH_CORNER)]} {
  set corner $::env(FINISH_CORNER)
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set lib_dir $platform_dir/lib/NLDM
  set build_dir $::env(FLOW_BUILD)
  set tag [dict get {slow SS fast FF} $corner]
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty $lib_dir/fakeram7_256x256.lib
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_db $build_dir/6_final.odb
  set design [[ord::get_db_block] getName]

  rename set_driving_cell flow_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  rename set_driving_cell ""
  rename flow_set_driving_cell set_driving_cell
  read_spef $build_dir/6_final.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
  exit
}

source flow/setup.tcl
set ::clock_tree_built 1
open_stage [file tail $::env(ROUTED_DB)]
set block [ord::get_db_block]
set design [$block getName]

# M7 SUPPLY STRAP ENDS
# pdngen ends an M7 strap flush with the M8 strap that it crosses last, so the outer row of that
# V7 array has no M7 beyond it, and M7 is no wider than the cut (V7.M7.EN.1). Such an end is
# extended 20 nm past the array.
set tech_m7 [[ord::get_db_tech] findLayer M7]
set margin [expr {round(0.011 * [$block getDbUnitsPerMicron])}]
set reach [expr {round(0.020 * [$block getDbUnitsPerMicron])}]
set extended 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    set arrays {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M7"} { lappend arrays $box }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps $box
      }
    }
    foreach strap $straps {
      set top [$strap yMax]
      set bottom [$strap yMin]
      foreach array $arrays {
        if {[$array xMax] <= [$strap xMin] || [$array xMin] >= [$strap xMax]} continue
        if {[$array yMax] > $top - $margin && [$array yMin] < $top} { set top [expr {[$array yMax] + $reach}] }
        if {[$array yMin] < $bottom + $margin && [$array yMax] > $bottom} { set bottom [expr {[$array yMin] - $reach}] }
      }
      if {$top > [$strap yMax]} {
        odb::dbSBox_create $swire $tech_m7 [$strap xMin] [$strap yMax] [$strap xMax] $top STRIPE
        incr extended
      }
      if {$bottom < [$strap yMin]} {
        odb::dbSBox_create $swire $tech_m7 [$strap xMin] $bottom [$strap xMax] [$strap yMin] STRIPE
        incr extended
      }
    }
  }
}
puts "M7 supply strap ends extended past their V7 arrays: $extended"

# FILL
set fill_cells {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    if {[[ord::get_db] findMaster ${name}_ASAP7_75t_$vt] ne "NULL"} { lappend fill_cells ${name}_ASAP7_75t_$vt }
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_final.odb
write_def $build_dir/6_final.def

# NETLIST AND ABSTRACT
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_sdc $build_dir/6_final.sdc

# PARASITICS
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# GDS
# KLayout reads the LEFs named in its technology file relative to the DEF's folder, and a DEF
# streamed with other paths loses its vias with only a warning. The macros have no layout and
# stay empty cells.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} { lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend lefs $platform_dir/lef/fakeram7_256x256.lef $platform_dir/lef/fakeram7_256x32.lef
set gds_files {}
foreach vt {L R SL} { lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }

set lyt $build_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $lyt \
  --lef-files {*}$lefs \
  --reference-dir $build_dir
set ::env(GDS_ALLOW_EMPTY) {fakeram7_.*}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
