# SRAM supply pads on M4

# Replace the grid's two-cut vias onto the SRAMs' M4 supply pins
# Their M4 pad is 96 nm tall, an even multiple of M4's 24 nm minimum
# width, which is legal only where it merges with the SRAM's own pin. A
# next level that does not draw the SRAMs' pins inside this block sees
# the pad alone. One cut with a 72 nm pad, flush with the pin's lower
# edge, is legal on its own and stays inside the pin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pad_via [odb::dbVia_create $block via4_5_216_72_sram_pad]
set params [odb::dbViaParams]
$params setBottomLayer [$tech findLayer M4]
$params setCutLayer [$tech findLayer V4]
$params setTopLayer [$tech findLayer M5]
$params setXCutSize 216
$params setYCutSize 24
$params setXCutSpacing 34
$params setYCutSpacing 34
$params setNumCutRows 1
$params setNumCutCols 1
$params setXBottomEnclosure 0
$params setYBottomEnclosure 24
$params setYBottomOffset -12
$params setXTopEnclosure 0
$params setYTopEnclosure 0
$pad_via setViaGenerateRule [$tech findViaGenerateRule M5_M4widePWR0p864]
$pad_via setViaParams $params

set replaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      set via_params [$via getViaParams]
      if {[[$via getBottomLayer] getName] ne "M4" || [$via_params getNumCutRows] != 2
          || [$via_params getYCutSize] != 24 || [$via_params getXCutSize] != 216} {
        continue
      }
      lassign [$box getViaXY] x y
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $pad_via $x $y $shape
      incr replaced
    }
  }
}
puts "sram pads: $replaced two-cut M4 vias replaced by [$pad_via getName]"
if {$replaced == 0} {
  error "sram pads: no two-cut M4 via found on the supply nets"
}
