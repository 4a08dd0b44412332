# Release 1.3 spare check failing input

set database $::env(DATABASE)
set bad $::env(BAD_DATABASE)

puts "spare-bad-1.3: reading $database"
read_db $database
set block [ord::get_db_block]
set spare [$block findInst spare_g74_buf_0]
if {$spare eq "NULL"} {
  puts "spare-bad-1.3: FAIL (no spare_g74_buf_0 in $database)"
  exit 1
}
set iterm [$spare findITerm A]
set tie_net [$iterm getNet]
if {$tie_net eq "NULL"} {
  puts "spare-bad-1.3: FAIL (spare_g74_buf_0/A is open in $database)"
  exit 1
}

# Move spare_g74_buf_0/A onto a new net
# The spare and its tie net are dont_touch, which odb honours on disconnect,
# so the flag is cleared for the edit and set again.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$iterm connect [odb::dbNet_create $block spare_bad_input]
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "spare-bad-1.3: spare_g74_buf_0/A moved from [$tie_net getName] to spare_bad_input"

file mkdir [file dirname $bad]
write_db $bad
puts "spare-bad-1.3: wrote $bad"
