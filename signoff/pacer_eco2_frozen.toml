# Written by scripts/eco2_frozen.py from the clock step's list of changes (build/pacer_eco2/flow/results/asap7/pacer/eco2/eco2_1_changes.txt).
[frozen]
except = [
  "eco1_clkbranch_5",
  "eco1_clkbranch_6",
  "eco1_clkbranch_7",
  "eco1_clkbuf_35",
  "eco1_clkbuf_37",
  "eco1_clkbuf_38",
  "eco1_clkbuf_39",
  "eco1_clkbuf_40",
  "eco1_clkbuf_41",
  "eco1_clkbuf_42",
  "eco1_clkbuf_43",
  "eco1_clkbuf_44",
  "eco1_clkbuf_45",
  "eco1_clkbuf_46",
  "eco1_clkbuf_47",
  "eco1_clkbuf_5",
  "eco1_clkbuf_6",
  "eco1_clktrunk_6_1",
  "eco1_clktrunk_7_1",
  "spare_*",
]
reason = "the clock fix moves, resizes and regroups release 1.1's clock copies of its new flops and removes a branch copy left without leaves; spare cells are new cells without function, and the check counts a spare flop as a clock sink"
