# The three timing corners in one session, each with the tile's own view of that corner.
# Sign-off judges hold at the typical corner as well, so the repairs see it too. The
# tile's final views carry its routed insertion, which the top's tree balances against. The
# SRAMs have a typical view only, so it is read into both corners.
proc level::read_corners {} {
  variable tile
  variable final_views
  variable macro_lefs
  set lefs [list [file join $final_views $tile.lef]]
  foreach macro $macro_lefs {
    lappend lefs [level::macro_lef $macro]
  }
  flow::read_lefs $lefs
  define_corners slow typical fast
  suppress_message STA 1212
  foreach {name corner} {slow SS typical TT fast FF} {
    foreach lib [flow::liberty_files $corner] {
      read_liberty -corner $name $lib
    }
    read_liberty -corner $name [file join $final_views ${tile}_$name.lib]
    foreach macro $macro_lefs {
      read_liberty -corner $name [flow::macro_lib $macro]
    }
  }
}
