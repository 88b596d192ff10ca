# Run-time copy of the ASAP7 platform without the withdrawn fakeram_256x128 views

set source [file join $::env(FLOW_HOME) platforms asap7]
set target [lindex $argv 0]
set withdrawn fakeram_256x128

file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

foreach path [split [exec find $target -name "*$withdrawn*"] \n] {
    puts "setup: removing [string range $path [string length $target/] end]"
    file delete -force $path
}

# No file of the copy may still name the withdrawn macro.
if {![catch {exec grep -rlz $withdrawn $target} found]} {
    puts stderr "setup: $withdrawn is still named in:\n$found"
    exit 1
}
puts "setup: platform copy in $target"
