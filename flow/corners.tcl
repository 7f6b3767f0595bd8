# Setup is repaired at the slow corner and hold at the slow and the fast one. Each library of the
# platform is read for the slow corner, and its twin of the same name with FF for SS for the fast
# corner. The banks have one view, which serves both.
define_corners ss ff
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file -corner ss $file
  read_liberty_file -corner ff [string map {_SS_ _FF_} $file]
}
