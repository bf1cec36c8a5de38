# Writes a copy of a database with the clock pin of one macro taken off its net.

read_db $::env(RFE_CHECK_ODB)
set macro $::env(RFE_MACRO)
set inst [[ord::get_db_block] findInst $macro]
if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
  utl::error FLW 960 "no macro $macro"
}

set clock_pin [$inst findITerm clk]
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
  utl::error FLW 961 "$macro/clk is on no net already"
}
puts "$macro/clk taken off [[$clock_pin getNet] getName]"
$clock_pin disconnect

write_db $::env(RFE_CLOCK_COPY)
