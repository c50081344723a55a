# The top's early and late models with every arc of rx0_data[0] taken out,
# written beside the check's own files, so that the model side finds no slack
# at that pin.
dict for {delay path} $models {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first {pin ("rx0_data[0]") } $text]
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
  }
  set text [string replace $text $start $index "pin (\"rx0_data\[0\]\") \{\n      direction : input;\n    \}"]
  dict set models $delay $work/[file rootname [file tail $path]]_without_arcs.lib
  set file [open [dict get $models $delay] w]
  puts -nonewline $file $text
  close $file
}
