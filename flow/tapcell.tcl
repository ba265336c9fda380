source [file dirname [info script]]/keepouts.tcl

# ROWS
# Rows are cut around each SRAM and its halo; the channels keep rows of 20 um
# and more, which get their own taps.
set halo $::env(NPRACH_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# The rows of the south channel run under the macros' hard keep-outs, where no
# cell may stand. Each row is cut into the pieces that lie outside them, so
# that no tap is put inside a keep-out.
set block [ord::get_db_block]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 >= $y1 || $ky1 <= $y0} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$kx1 <= $px0 || $kx0 >= $px1} {
        lappend kept $piece
        continue
      }
      if {$kx0 > $px0} {
        lappend kept [list $px0 $kx0]
      }
      if {$kx1 < $px1} {
        lappend kept [list $kx1 $px1]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_x [lindex [$row getOrigin] 0]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece px0 px1
    # Pieces stay on the original row's site grid.
    set first [expr {$origin_x + int(ceil(($px0 - $origin_x) / double($width))) * $width}]
    set sites [expr {int(floor(($px1 - $first) / double($width)))}]
    if {$sites * $width >= 14000} {
      odb::dbRow_create $block ${name}_$index $site $first $y0 $orient HORIZONTAL $sites $width
      incr index
    }
  }
}

# TAPS
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
