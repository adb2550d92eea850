# CORNERS
proc corner_libraries {corner} {
  switch $corner {
    ss      { set libraries $::env(SLOW_LIBS) }
    tt      { set libraries $::env(TYPICAL_LIBS) }
    ff      { set libraries $::env(FAST_LIBS) }
    default { error "corner $corner is not ss, tt or ff" }
  }
  set libraries [concat $libraries $::env(MACRO_LIBS)]
  foreach file $libraries {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  return $libraries
}

proc require_files {args} {
  foreach file $args {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
}

proc load_corner {corner database spef} {
  require_files $database $spef
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $database
  read_spef $spef
}

proc load_corners {corners database spef_pattern} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  require_files $database
  read_db $database
  foreach corner $corners {
    set spef [format $spef_pattern $corner]
    require_files $spef
    read_spef -corner $corner $spef
  }
}
