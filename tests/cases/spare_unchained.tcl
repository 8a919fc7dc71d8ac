# Takes the first spare flop off its scan chain, so that the chain skips it,
# and writes a copy.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst findITerm SI] != "NULL" } {
    set si [$inst findITerm SI]
    set previous [$si getNet]
    set next [[$inst findITerm QN] getNet]
    foreach iterm [$next getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    $si disconnect
    puts "spare case: [$inst getName] taken off its chain"
    break
  }
}
write_db $::env(CHECK_BAD_DB)
