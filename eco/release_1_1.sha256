c000cd4663180c27e93b9b0763a3adf6219ac2304b2bfc89c96f45311891fa9b  6_final.def
594dd0f00ba2ed06538489ee3c3ff644ffbb37f79cc729f775057452279fcafe  1_synth.v
