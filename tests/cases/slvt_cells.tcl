# small databases for the SLVT check, written to SLVT_CASES: each level holds inverters of two
# flavours, and the bank also SLVT taps, decap and fill and two SRAMs, which the check leaves out
# openroad -no_init -exit tests/cases/slvt_cells.tcl with SLVT_CASES and PLATFORM_DIR
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef
set db [ord::get_db]

# partitions as the top sees them, as blocks without content
set partitions [odb::dbLib_create $db partitions [$db getTech]]
foreach name {sf_bank sf_xbar} {
  set master [odb::dbMaster_create $partitions $name]
  $master setType BLOCK
  $master setWidth 100000
  $master setHeight 100000
  $master setFrozen
}

# write_case FILE LEVEL {MASTER COUNT ...}
proc write_case {file level contents} {
  set chip [odb::dbChip_create $::db [$::db getTech]]
  set block [odb::dbBlock_create $chip $level]
  set index 0
  foreach {name count} $contents {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      puts "slvt cases: no master $name"
      exit 1
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      odb::dbInst_create $block $master cell_[incr index]
    }
  }
  write_db $::env(SLVT_CASES)/$file
  odb::dbChip_destroy $chip
}

set physical {TAPCELL_ASAP7_75t_SL 4 DECAPx1_ASAP7_75t_SL 3 FILLER_ASAP7_75t_SL 3 fakeram_256x64 2}

# bank at exactly 35% (7 of 20), and one SLVT cell over it (8 of 21)
write_case bank.odb sf_bank [list INVx2_ASAP7_75t_L 13 INVx2_ASAP7_75t_SL 7 {*}$physical]
write_case bank_over.odb sf_bank [list INVx2_ASAP7_75t_L 13 INVx2_ASAP7_75t_SL 8 {*}$physical]

# crossbar at 20%, and a top with four banks and the crossbar: at 30% of its own cells the slice
# is 33 of 100, at 40% the top is over and the slice, 34 of 100, is not
write_case xbar.odb sf_xbar {INVx2_ASAP7_75t_L 8 INVx2_ASAP7_75t_SL 2}
write_case top.odb barcoo_sf {INVx2_ASAP7_75t_L 7 INVx2_ASAP7_75t_SL 3 sf_bank 4 sf_xbar 1}
write_case top_over.odb barcoo_sf {INVx2_ASAP7_75t_L 6 INVx2_ASAP7_75t_SL 4 sf_bank 4 sf_xbar 1}

# a level with nothing to count
write_case bank_empty.odb sf_bank $physical
puts "slvt cases: written to $::env(SLVT_CASES)"
