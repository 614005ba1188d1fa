# the cluster at the east end of the lower channel, beside the pixel outputs, taken out
/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c034_/d}
