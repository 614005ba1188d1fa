956f958f38db8aef4df61f9497c96711ae403870e07425e2b4612d2717e812b4  6_final.def
75338aef7d1692c3cbb7bc0f27d85c004b0a2caae4e3e3d2c892f9df5cc9fa09  6_final.v
