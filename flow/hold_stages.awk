# Delay cells of each class by the stage that put them in: the names in the
# first file are delay cells in the clock tree stage's checkpoint.
FNR == NR { early[$1] = 1; next }
FNR == 1 { next }
{
  stage = ($1 in early) ? "cts" : "route"
  count[$5, stage]++
  classes[$5] = 1
}
END {
  printf "%-42s %6s %6s\n", "class", "cts", "route"
  for (class in classes) {
    printf "%-42s %6d %6d\n", class, count[class, "cts"], count[class, "route"]
  }
}
