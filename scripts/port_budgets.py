#!/usr/bin/env python3
"""Tabulate a partition's port budgets (input and output delays, with the port exceptions) from its constraints."""

import argparse
import os
import re
import sys
import tkinter

from pin_order import PinError, bit_order, read_pins

# The constraints run in a plain Tcl interpreter whose timing commands only
# record what they are given. A file sourced from outside the project (the
# clock arrival helper) is skipped, and at_mean_arrival names the clock alone,
# since the budgets count from the mean arrival by definition.
RECORDER = r"""
namespace eval budget {
  variable ports {}
  variable clocks {}
  variable uncertainty {}
  variable delays {}
  variable notes {}
  variable unmatched {}
  variable root {}

  proc flatten {words} {
    set flat {}
    foreach word $words { foreach item $word { lappend flat $item } }
    return $flat
  }

  proc options {words valued} {
    set found {}
    set rest {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {[string match -* $word] && ![string is double -strict $word]} {
        if {$word in $valued} {
          incr index
          dict set found $word [lindex $words $index]
        } else {
          dict set found $word 1
        }
      } else {
        lappend rest $word
      }
    }
    return [list $found $rest]
  }

  proc ports_in {objects} {
    set names {}
    foreach object [flatten $objects] {
      if {[string match port:* $object]} { lappend names [string range $object 5 end] }
    }
    return $names
  }

  proc clock_name {object} {
    regsub {^clock:} $object {} name
    return $name
  }

  proc note {names text} {
    variable notes
    foreach name $names { dict lappend notes $name $text }
  }

  proc delay {kind words} {
    variable delays
    lassign [options $words {-clock -reference_pin}] flags rest
    lassign $rest value objects
    set clock [expr {[dict exists $flags -clock] ? [clock_name [dict get $flags -clock]] : ""}]
    set sides {}
    if {[dict exists $flags -max]} { lappend sides max }
    if {[dict exists $flags -min]} { lappend sides min }
    if {$sides eq {}} { set sides {max min} }
    foreach name [ports_in $objects] {
      foreach side $sides {
        if {![dict exists $flags -add_delay] && [dict exists $delays $name]} {
          foreach other [dict keys [dict get $delays $name]] {
            if {[dict exists $delays $name $other $side]} { dict unset delays $name $other $side }
          }
        }
        dict set delays $name $clock $side $value
      }
    }
  }

  proc exception {what words} {
    lassign [options $words {-from -to -through -rise_from -rise_to -fall_from -fall_to}] flags rest
    set value [lindex $rest 0]
    set from [ports_in [dict get [dict merge {-from {}} $flags] -from]]
    set to [ports_in [dict get [dict merge {-to {}} $flags] -to]]
    switch $what {
      max { set text "max delay $value" }
      min { set text "min delay $value" }
      false {
        if {[dict exists $flags -hold]} {
          set text "no hold check"
        } elseif {[dict exists $flags -setup]} {
          set text "no setup check"
        } else {
          set text "false path"
        }
      }
    }
    foreach name $from {
      if {$to ne {}} { note [list $name] "$text to [join $to {, }]" } else { note [list $name] $text }
    }
    if {$from eq {}} { foreach name $to { note [list $name] $text } }
  }
}

proc get_ports {args} {
  set found {}
  foreach pattern [budget::flatten [lindex [budget::options $args {}] 1]] {
    set hits 0
    foreach name [dict keys $budget::ports] {
      if {$name eq $pattern || [string match [string map {\[ \\\[ \] \\\]} $pattern] $name]} {
        lappend found port:$name
        incr hits
      }
    }
    if {!$hits} { lappend budget::unmatched $pattern }
  }
  return $found
}

proc all_inputs {args} {
  set found {}
  dict for {name direction} $budget::ports { if {$direction eq "input"} { lappend found port:$name } }
  return $found
}

proc all_outputs {args} {
  set found {}
  dict for {name direction} $budget::ports { if {$direction eq "output"} { lappend found port:$name } }
  return $found
}

proc get_clocks {args} {
  set found {}
  foreach pattern [budget::flatten [lindex [budget::options $args {}] 1]] {
    set hits 0
    foreach name [dict keys $budget::clocks] {
      if {[string match $pattern $name]} { lappend found clock:$name; incr hits }
    }
    if {!$hits} { lappend budget::unmatched $pattern }
  }
  return $found
}

proc all_clocks {args} { lmap name [dict keys $budget::clocks] { string cat clock: $name } }

proc create_clock {args} {
  lassign [budget::options $args {-name -period -waveform}] flags rest
  set sources [budget::ports_in $rest]
  set name [expr {[dict exists $flags -name] ? [dict get $flags -name] : [lindex $sources 0]}]
  dict set budget::clocks $name [dict get $flags -period]
  budget::note $sources "clock $name, period [dict get $flags -period]"
  return clock:$name
}

proc set_clock_uncertainty {args} {
  lassign [budget::options $args {}] flags rest
  lassign $rest value objects
  foreach object [budget::flatten $objects] {
    set name [budget::clock_name $object]
    if {[dict exists $flags -setup] || ![dict exists $flags -hold]} { dict set budget::uncertainty $name $value }
  }
}

proc set_input_delay {args} { budget::delay input $args }
proc set_output_delay {args} { budget::delay output $args }
proc set_max_delay {args} { budget::exception max $args }
proc set_min_delay {args} { budget::exception min $args }
proc set_false_path {args} { budget::exception false $args }

proc set_case_analysis {value objects} {
  budget::note [budget::ports_in $objects] "held at $value by case analysis"
}

proc at_mean_arrival {clock} { list -clock $clock }

rename source budget::source_file
proc source {path} {
  if {[string first $budget::root/ [file normalize $path]] != 0} { return }
  uplevel #0 [list budget::source_file $path]
}

proc unknown {args} { return }
"""


def budgets(sdc, ports, root):
    """Delays, notes, clock periods and setup uncertainties that one constraint file gives."""
    tcl = tkinter.Tcl()
    tcl.eval(RECORDER)
    tcl.setvar("budget::root", os.path.abspath(root))
    tcl.eval("set budget::ports {%s}" % " ".join("{%s} %s" % (name, direction) for name, direction in ports.items()))
    tcl.call("budget::source_file", os.path.abspath(sdc))
    unmatched = tcl.splitlist(tcl.eval("set budget::unmatched"))
    if unmatched:
        raise PinError("%s: %s matches nothing" % (sdc, ", ".join(unmatched)))

    def nested(value, depth):
        if depth == 0:
            return value
        items = tcl.splitlist(value)
        return {key: nested(item, depth - 1) for key, item in zip(items[0::2], items[1::2])}

    def variable(name, depth):
        return nested(tcl.eval("set budget::%s" % name), depth)

    delays = variable("delays", 3)
    notes = {key: list(tcl.splitlist(value)) for key, value in variable("notes", 1).items()}
    return delays, notes, variable("clocks", 1), variable("uncertainty", 1)


def number(text):
    value = float(text)
    return "%d" % value if value == int(value) else "%g" % value


def rows_of(mode, ports, delays, notes, periods, uncertainty):
    rows = []
    for name in sorted(ports, key=lambda name: (ports[name] != "input", bit_order(name))):
        note = "; ".join(notes.get(name, []))
        clocks = {clock: sides for clock, sides in delays.get(name, {}).items() if sides}
        if not clocks:
            rows.append([mode, name, ports[name], "", "", "", "", "", note or "no delay"])
            continue
        for clock, sides in sorted(clocks.items()):
            period = periods.get(clock, "")
            largest = sides.get("max", "")
            inside = ""
            if period and largest and not any(text.startswith("max delay") for text in notes.get(name, [])):
                inside = number(float(period) - float(largest) - float(uncertainty.get(clock, 0)))
            rows.append([mode, name, ports[name], clock, number(period) if period else "",
                         number(largest) if largest else "", number(sides["min"]) if "min" in sides else "",
                         inside, note])
    return rows


def grouped(rows):
    """Bits of one bus with the same budget share a row, as NAME[MSB:LSB]."""
    merged = []
    for row in rows:
        base, bit = bit_order(row[1])
        if merged and bit >= 0:
            last = merged[-1]
            if last["base"] == base and last["high"] == bit - 1 and last["row"][2:] == row[2:] \
                    and last["row"][0] == row[0]:
                last["high"] = bit
                continue
        merged.append({"base": base, "low": bit, "high": bit, "row": row})
    result = []
    for item in merged:
        row = list(item["row"])
        if item["low"] >= 0 and item["high"] != item["low"]:
            row[1] = "%s[%d:%d]" % (item["base"], item["high"], item["low"])
        result.append(row)
    return result


def committed(path, root):
    """The checkout's own name of a constraints file, which a variant's folder may hold as a link."""
    inside = os.path.relpath(os.path.realpath(path), os.path.realpath(root))
    return path if inside.startswith("..") else inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the partition's DEF, for its ports")
    parser.add_argument("--sdc", action="append", required=True, help="LEVEL.MODE.sdc, once a mode")
    parser.add_argument("--root", default=".", help="the project's checkout; files outside it are not sourced")
    parser.add_argument("-o", "--out", required=True)
    options = parser.parse_args()

    try:
        design, _, pins = read_pins(options.def_file)
        ports = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
        rows = []
        for sdc in options.sdc:
            mode = os.path.basename(sdc).split(".")[-2]
            delays, notes, periods, uncertainty = budgets(sdc, ports, options.root)
            rows += rows_of(mode, ports, delays, notes, periods, uncertainty)
    except (OSError, PinError, tkinter.TclError) as error:
        sys.exit("port budgets: %s" % error)

    header = ["mode", "port", "direction", "clock", "period", "max", "min", "inside", "notes"]
    table = [header] + grouped(rows)
    widths = [max(len(row[column]) for row in table) for column in range(len(header) - 1)]
    with open(options.out, "w") as out:
        out.write("# port budgets of %s from %s, written by scripts/port_budgets.py\n"
                  % (design, " and ".join(committed(sdc, options.root) for sdc in options.sdc)))
        out.write("# times in ps, delays counted from the mean clock arrival at the level's registers,\n")
        out.write("# inside = period - max delay - setup uncertainty, the part of the cycle left inside the level\n")
        for row in table:
            cells = ["%-*s" % (width, cell) for width, cell in zip(widths, row[:-1])] + [row[-1]]
            out.write("  ".join(cells).rstrip() + "\n")


if __name__ == "__main__":
    main()
