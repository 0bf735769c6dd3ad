# Three faults for scripts/check_abstract.py, applied to the block's own abstract:
# rx_xp_flit[0] moved from the west edge to the same height on the east edge,
# the VSS strap at x = 119.16 um dropped from the M9 pin, and the M3 obstruction
# cut off at y = 100 um.
/^  PIN rx_xp_flit\[0\]$/,/^  END rx_xp_flit\[0\]$/s/RECT  0 \([0-9.]*\) 0.084 \([0-9.]*\) ;/RECT  127.896 \1 127.98 \2 ;/
/^  PIN VSS$/,/^  END VSS$/{/RECT  119.16 0 121.16 261.36 ;/d}
/^  OBS$/,/^  END$/{/^    LAYER M3 ;$/{n;s/RECT  0 0 \([0-9.]*\) [0-9.]* ;/RECT  0 0 \1 100 ;/}}
