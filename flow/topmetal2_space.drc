# ---------------------------------------------------------------------------
# topmetal2_space.drc : TopMetal2 space beside wide lines
# ---------------------------------------------------------------------------

# The kit's recommended rule TM2.bR: at least 5.0 um of space beside a
# TopMetal2 line wider than 5.0 um, where the two run side by side for more
# than 50.0 um. The sign-off decks do not report it on these dies.

source($input)
report("TopMetal2 space beside wide lines", $report)
flat

min_space  = 5.0
wide_width = 5.0
min_run    = 50.0

topmetal2 = input(134, 0)
wide      = topmetal2.sized(-wide_width / 2).sized(wide_width / 2)

topmetal2.separation(wide, min_space.um, projection_limits((min_run + 0.001).um, nil), transparent) \
  .output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
