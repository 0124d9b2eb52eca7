# ============================================================================
# drc_markers.tcl : read the detailed router's marker report
# ============================================================================
#
# drc_markers::read FILE returns one dict a marker, with the keys type,
# nets, insts, layer and box (x0 y0 x1 y1 in um). A report is three lines a
# marker:
#
#   violation type: Metal Spacing
#   	srcs: inst:g_tile\[3\].u_tile net:net12560
#   	bbox = (121.6620, 72.0810) - (121.6750, 72.0990) on Layer M2
#
# Names keep their backslashes, as the database's do. Any other line, a
# marker without its bbox line, or a source of an unknown kind is an error,
# so that a report this proc cannot read never counts as clean. Sourced by
# clear_markers.tcl and by the CI's self-test (tests/cases/drc_markers).

namespace eval drc_markers {}

proc drc_markers::read {file} {
  if {![file exists $file]} {
    error "drc_markers: no marker report $file"
  }
  set handle [open $file r]
  set text [::read $handle]
  close $handle
  set markers {}
  set current {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set trimmed [string trim $line]
    if {$trimmed eq ""} { continue }
    if {[regexp {^violation type: (.+)$} $trimmed -> type]} {
      if {$current ne {}} {
        error "drc_markers: $file:$number: marker before it has no bbox line"
      }
      set current [dict create type $type nets {} insts {} others {}]
    } elseif {[regexp {^srcs:(.*)$} $trimmed -> sources]} {
      if {$current eq {} || [dict exists $current box]} {
        error "drc_markers: $file:$number: sources outside a marker"
      }
      foreach source [split [string trim $sources] " "] {
        if {$source eq ""} { continue }
        if {![regexp {^(net|inst|obs|bterm|iterm|pin):(.*)$} $source -> kind name]} {
          error "drc_markers: $file:$number: source '$source' of no known kind"
        }
        # Names stay as the report gives them: the database's own names
        # carry the same backslashes before brackets (g_tile\[3\].u_tile)
        switch $kind {
          net     { dict lappend current nets $name }
          inst    { dict lappend current insts $name }
          default { dict lappend current others "$kind:$name" }
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $trimmed -> x0 y0 x1 y1 layer]} {
      if {$current eq {}} {
        error "drc_markers: $file:$number: bbox outside a marker"
      }
      dict set current box [list $x0 $y0 $x1 $y1]
      dict set current layer $layer
      lappend markers $current
      set current {}
    } else {
      error "drc_markers: $file:$number: line not understood: $trimmed"
    }
  }
  if {$current ne {}} {
    error "drc_markers: $file: last marker has no bbox line"
  }
  return $markers
}
