# the ports of a database in its own order, one a line, for the abstract of a database
# derived from it (HANDOFF_PIN_ORDER)
read_db $::env(PIN_ORDER_ODB)
set channel [open $::env(PIN_ORDER_OUT) w]
foreach bterm [[ord::get_db_block] getBTerms] {
    puts $channel [$bterm getName]
}
close $channel
