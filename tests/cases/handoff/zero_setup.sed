# every setup check of the timing model set to zero
/timing_type : setup_rising/,/^      }$/ {
  /^ *values(\|^ *"/ s/-\{0,1\}[0-9][0-9.]*\(e-\{0,1\}[0-9]*\)\{0,1\}/0.0/g
}
