# the first placed cell of the layout moves 10 nm to the east
0,/ PLACED ( \([0-9]*\)0 /s// PLACED ( \11 /
