# the test_mode port renamed, as a changed top would leave it, so no port carries the name the pin plan expects
set port [$block findBTerm test_mode]
if {$port eq "NULL"} {
    error "no port test_mode"
}
$port rename test_enable
puts "bad copy: test_mode is now test_enable"
