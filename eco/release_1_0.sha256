02c5f063ab20d8ce799a0ce145bdcf8ebb57d3d2b0bc65c25fb468c4b37c7cad  6_final.def
f3bae8d1b54619a8c984b80435b87f2b111b1658862be89e0bd781906f2bbaaf  1_synth.v
