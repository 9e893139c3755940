# Writes a copy of the tree stage with one SRAM clocked straight from the clk port, an input that the clock check must refuse.
read_db $::env(DB)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL"} continue
    $pin disconnect
    $pin connect $port_net
    puts "[$inst getName]/clk now on [$port_net getName]"
    break
}
write_db $::env(OUT)
