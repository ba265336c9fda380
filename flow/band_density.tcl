source $::env(NPRACH_ROOT)/flow/nprach_util.tcl

# BAND DENSITY
# Global route's east-west demand in the band peaks where two lanes and the
# search share one stretch (Band congestion and detours at global route
# record), while the band's west end holds little. Partial blockages over the
# given stretches (x from, x to, in um, and the share of the area left to
# cells, in percent) lower global placement's density there, so that logic
# moves along the band to where its tracks are free. They are removed after
# global placement, so legalization and repair are not bound by them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stretches $::env(NPRACH_BAND_DENSITY)
if {[llength $stretches] == 0} {
  puts "band_density: off (NPRACH_BAND_DENSITY is empty)"
  return
}
if {[llength $stretches] % 3 != 0} {
  utl::error FLW 932 "band_density: NPRACH_BAND_DENSITY takes x from, x to and a share, in threes"
}
set band_y0 0
foreach macro [nprach_macros] {
  set band_y0 [expr {max($band_y0, [[$macro getBBox] yMax] + round($::env(NPRACH_MACRO_HALO) * $dbu))}]
}
set band_y1 [[$block getCoreArea] yMax]
foreach {x0 x1 share} $stretches {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] $band_y0 [expr {round($x1 * $dbu)}] $band_y1]
  $blockage setMaxDensity $share
  puts [format "band_density: x %.0f to %.0f um, y %.2f to %.2f um, %d%% left to cells" $x0 $x1 \
    [expr {$band_y0 / double($dbu)}] [expr {$band_y1 / double($dbu)}] $share]
}
