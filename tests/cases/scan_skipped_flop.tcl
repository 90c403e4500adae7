# scan_shift rejects: flops traced from scan_in
# The first scan flop fed by another scan flop is joined to that flop's predecessor, and the
# skipped flop shifts into itself, so the chain is one flop short without a fork.
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} {
    continue
  }
  set skipped {}
  foreach pin [[$scan_data getNet] getITerms] {
    if {[$pin isOutputSignal] && [[$pin getMTerm] getName] eq "Q" && [[$pin getInst] findITerm SCD] ne "NULL"} {
      set skipped [$pin getInst]
    }
  }
  if {$skipped eq {}} {
    continue
  }
  set bypass [[$skipped findITerm SCD] getNet]
  $scan_data disconnect
  $scan_data connect $bypass
  [$skipped findITerm SCD] disconnect
  [$skipped findITerm SCD] connect [[$skipped findITerm Q] getNet]
  puts "skipped [$skipped getName] before [$inst getName]"
  break
}
