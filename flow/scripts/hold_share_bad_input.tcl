# Hold-heavy copy of a layout

# Every hold buffer becomes the largest buffer, which puts the share far over
# its limit, so that the share check must fail on the copy.
read_db $::env(SHARE_SOURCE)
set largest [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    $inst swapMaster $largest
    incr swapped
  }
}
write_db $::env(SHARE_DATABASE)
puts "hold share: $swapped hold buffers made BUFx24 in [file tail $::env(SHARE_DATABASE)]"
