# The model writer gives a block's input pins no slew limit, so the level
# above could drive a partition pin with any slew: in tile-route-8 one
# BUFx10 drove each configuration write bit to all eight partitions with
# 2.6 ns at the partition pins (setup -370.5 ps at SS, tile-signoff-4), and
# neither the repairs nor the electrical checks saw it. Every input pin of a
# written view gets the limit of the cells behind it: the kit's
# default_max_transition, 320 ps at every corner of the standard cells.
set view_input_max_transition 320

proc limit_view_inputs {view limit} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set inputs [regexp -all {pin\("[^"]+"\) \{\s*direction : input;} $text]
  if {$inputs == 0} {
    error "views: no input pin in $view"
  }
  set limited [regsub -all {(pin\("[^"]+"\) \{\s*direction : input;)} $text "\\1\n      max_transition : $limit;" text]
  if {$limited != $inputs} {
    error "views: $limited of $inputs input pins of $view limited"
  }
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
  return $limited
}
