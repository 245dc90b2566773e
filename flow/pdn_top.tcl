connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid of the top's own regions, with M7 over everything
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of the default array stand closer than the spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# partitions: the M7 straps land on their M6 supply pins
# The grid's halo is narrower than the rows' cut, so that the stripes reach the rail on the
# halo edge of the first row beside a partition. With the full halo that rail met no stripe
# over the whole width of u_bank3.
define_pdn_grid -name partitions -macro -cells {tex_bank tex_coalescer} -voltage_domains CORE -halo $grid_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# the core reaches the die edge, where rails of every layer become supply pins, so each
# supply pin is built again from its M7 shapes alone
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}
