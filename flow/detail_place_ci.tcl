# Detailed placement for CI

# Run detail_place.tcl without its two repairs and with its outputs renamed.
# The text is edited here rather than copied, so that every other step of the
# release placement stays in CI. A step that is not found exactly once means
# that the release script has changed shape, and the stage fails.
set release [file join [file dirname [info script]] detail_place.tcl]
set handle [open $release]
set text [read $handle]
close $handle

# Leave out the slew and setup repairs
foreach pattern {{^repair_design$} {^repair_timing -setup .*$}} {
  set found [regsub -all -line $pattern $text "note {detail_place_ci: left out: &}" text]
  if {$found != 1} {
    error "detail_place_ci: expected one line matching $pattern in $release, found $found"
  }
}

# Write the CI database
foreach suffix {odb def} {
  set found [regsub -all "\\\$build/detail_place\\.$suffix" $text "\$build/detail_place_ci.$suffix" text]
  if {$found != 1} {
    error "detail_place_ci: expected one write of detail_place.$suffix in $release, found $found"
  }
}

uplevel #0 $text
