# copies a file with comment lines in front of it; /* takes a closing */
proc write_with_header {source target marker lines} {
  set input [open $source]
  fconfigure $input -translation binary
  set body [read $input]
  close $input

  set output [open $target w]
  fconfigure $output -translation binary
  foreach line $lines {
    if {$marker eq "/*"} {
      puts $output "/* $line */"
    } else {
      puts $output "$marker $line"
    }
  }
  puts -nonewline $output $body
  close $output
}
