# Kit Liberty of one corner for the hand-off sessions

# The kit's clock gates carry a condition on their falling arc that, once
# SE or ENA is held at 1, disables the default rising arc in OpenSTA, so in
# the shift mode every register behind a gate goes untimed (about 9,700
# endpoints) and the mean clock arrival leaves them out. The gate views are
# therefore read from a copy under the hand-off work folder with that
# condition removed, as sign-off times them.
proc handoff_read_liberty {platform corner work} {
  set process [dict get {slow SS fast FF typical TT} $corner]
  file mkdir $work/liberty
  foreach pattern [list asap7sc7p5t_*_LVT_${process}_*.lib* asap7sc7p5t_*_SLVT_${process}_*.lib* \
                     fakeregfile_128x64.lib fakeregfile_64x64.lib] {
    foreach path [lsort [glob $platform/lib/NLDM/$pattern]] {
      if {![string match asap7sc7p5t_SEQ_* [file tail $path]]} {
        read_liberty $path
        continue
      }
      set handle [open $path rb]
      set text [read $handle]
      close $handle
      if {[string match *.gz $path]} {
        set text [zlib gunzip $text]
      }
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$mended == 0} {
        error "[file tail $path] has no clock-gate arc condition to remove"
      }
      set copy $work/liberty/[file rootname [file tail $path]].lib
      if {![string match *.gz $path]} {
        set copy $work/liberty/[file tail $path]
      }
      set handle [open $copy.part wb]
      puts -nonewline $handle $text
      close $handle
      file rename -force $copy.part $copy
      puts "handoff: [file tail $path] read with $mended clock-gate arc conditions removed"
      read_liberty $copy
    }
  }
}
