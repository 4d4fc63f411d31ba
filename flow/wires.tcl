# Stage period and wire capacitance, shared by the layout stages
source $::env(WIRE_RULES_HOOK)

# CLK_PERIOD, where set, is the clk period that the stage repairs against
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set ::clk_period $::env(CLK_PERIOD)
}

# CAP_SCALE_SLOW and CAP_SCALE_FAST, where set, scale the wire capacitance at each
# corner as sign-off scales its nominal extraction. The estimates foretell extraction
# from the rules and know no corner, so a stage that scales repairs and reports setup
# on the slow corner's rules and hold on the fast corner's.
proc wire_scale {corner} {
  set name CAP_SCALE_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return ""
}

proc wires_scaled {} {
  return [expr {[wire_scale slow] ne "" || [wire_scale fast] ne ""}]
}

# Extraction rules of one corner. A scaled copy has the coupling and fringe columns of
# every table multiplied, and resistance as it is. It is written under another name and
# then renamed, because sessions of the margin study write it side by side.
proc wire_rules {corner} {
  set scale [wire_scale $corner]
  if {$scale eq ""} {
    load_extraction_rules $::env(RCX_RULES)
    return
  }
  set rules [file join $::env(RESULTS) wire_rules_$corner.rules]
  set partial $rules.[pid]
  set source [open $::env(RCX_RULES)]
  set copy [open $partial w]
  while {[gets $source line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields distance coupling fringe resistance
      set line "$distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance"
    }
    puts $copy $line
  }
  close $source
  close $copy
  file rename -force $partial $rules
  load_extraction_rules $rules
}

# Estimates of one corner, for a repair or report on it. Unscaled, the one estimate
# serves both corners and is kept, and so is an extraction (kind extracted), whose
# corners read_extraction has scaled.
proc wire_estimate {corner kind} {
  if {![wires_scaled] || $kind eq "extracted"} {
    return
  }
  wire_rules $corner
  estimate_parasitics -$kind
}

# An extraction at nominal RC, with the capacitance unit of each corner's copy scaled as
# sign-off writes it (1.12 PF). A session of one corner reads the slow copy alone.
proc read_extraction {spef {corners {slow fast}}} {
  if {![wires_scaled]} {
    read_spef $spef
    return
  }
  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach corner $corners {
    set scale [wire_scale $corner]
    if {$scale eq ""} {
      set scale 1
    }
    set scaled_text $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled_text "*C_UNIT $scale PF" scaled_text]} {
      error "$spef has no capacitance unit of 1 PF"
    }
    set copy [file rootname $spef]_$corner.spef
    set partial $copy.[pid]
    set handle [open $partial w]
    puts -nonewline $handle $scaled_text
    close $handle
    file rename -force $partial $copy
    if {[llength $corners] == 1} {
      read_spef $copy
    } else {
      read_spef -corner $corner $copy
    }
  }
}
