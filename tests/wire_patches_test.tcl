# Self-test of the reader of routed wires' patches (flow/wire_patches.tcl)
# A DEF written for the test gives four patches on three nets, one written after TAPER, and each of
# three faulty copies (a RECT line in an unknown form, other units, no end
# of the NETS section) must stop the reader.

source flow/wire_patches.tcl
set cases tests/cases
set failures 0

set patches [wire_patches_read $cases/wire_patches_good.def 1000]
set expected [dict create \
  n_a {{M2 256 742 279 760}} \
  n_b {{M2 333 778 356 796} {M3 324 900 342 930}} \
  clk {{M2 277 91 300 109}}]
if {$patches ne $expected} {
  puts "wire_patches_test: FAIL, the good case gave {$patches}, not {$expected}"
  incr failures
} else {
  puts "wire_patches_test: good case read, 4 patches on 3 nets as written"
}

foreach {case pattern} {
  unparsed {unparsed RECT line of net n_b}
  units {has 2000 DEF units a micron, not 1000}
  truncated {no complete NETS section}
} {
  if {[catch {wire_patches_read $cases/wire_patches_$case.def 1000} message]} {
    if {[string first $pattern $message] >= 0} {
      puts "wire_patches_test: $case case stopped the reader: $message"
    } else {
      puts "wire_patches_test: FAIL, $case case stopped the reader for another reason: $message"
      incr failures
    }
  } else {
    puts "wire_patches_test: FAIL, $case case was read without an error"
    incr failures
  }
}
if {$failures > 0} {
  puts "wire_patches_test: FAIL, $failures of 4 cases"
  exit 1
}
puts "wire_patches_test: PASS, 4 cases"
