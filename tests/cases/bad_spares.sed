# the cluster at the east end of the lower channel, beside the pixel outputs,
# taken out; release 1.4's plan numbers it c33 (its tiehi at 2047.20, 412.02 um)
/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c33_/d}
