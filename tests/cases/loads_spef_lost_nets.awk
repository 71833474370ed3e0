# the nets driven by the partitions' rel_list_id outputs left out, as an extraction that skipped them would
/^\*D_NET/ {
  held = 1
  block = ""
  dropped = 0
}
held {
  block = block $0 "\n"
  if ($1 == "*I" && $2 ~ /:rel_list_id\[[0-9]+\]$/ && $3 == "O") {
    dropped = 1
  }
  if ($1 == "*END") {
    if (!dropped) {
      printf "%s", block
    }
    held = 0
  }
  next
}
{
  print
}
