# a partition SPEF cut short after its first 1,000 nets, as a write that stopped early leaves it
/^\*D_NET/ {
  nets++
}
nets <= 1000
