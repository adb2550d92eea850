source flow/settings.tcl
read_db $flow_dir/9_final.odb
set block [ord::get_db_block]

proc rewire {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  set iterm [$inst findITerm $pin]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
  puts "bad: $inst_name/$pin now on $net_name"
}

# A USED SPARE BACK ON ITS TIE
rewire spare_16_nor2_6 A spare_16_low
write_db $::env(BAD_DIR)/on_tie.odb

# AN UNUSED SPARE REWIRED
rewire spare_16_nor2_6 A _014699_
rewire spare_16_maj_10 A net2989
write_db $::env(BAD_DIR)/rewired.odb
