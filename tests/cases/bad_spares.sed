# the cluster at the east end of the lower channel, beside the pixel outputs,
# taken out; release 1.5's plan numbers it c33 (its tiehi at 2050.56, 423.36 um)
/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c33_/d}
