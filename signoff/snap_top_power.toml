# written by scripts/power_sources.tcl from build/snap_top/3_pdn.odb
[power]
sources.VDD = [["M9", 136.700, 137.240], ["M9", 136.700, 187.240], ["M9", 136.700, 237.240], ["M9", 136.700, 287.240], ["M9", 136.700, 337.240], ["M9", 136.700, 37.240], ["M9", 136.700, 387.240], ["M9", 136.700, 437.240], ["M9", 136.700, 487.240], ["M9", 136.700, 87.240], ["M9", 186.700, 137.240], ["M9", 186.700, 187.240], ["M9", 186.700, 237.240], ["M9", 186.700, 287.240], ["M9", 186.700, 337.240], ["M9", 186.700, 37.240], ["M9", 186.700, 387.240], ["M9", 186.700, 437.240], ["M9", 186.700, 487.240], ["M9", 186.700, 87.240], ["M9", 36.700, 137.240], ["M9", 36.700, 187.240], ["M9", 36.700, 237.240], ["M9", 36.700, 287.240], ["M9", 36.700, 337.240], ["M9", 36.700, 37.240], ["M9", 36.700, 387.240], ["M9", 36.700, 437.240], ["M9", 36.700, 487.240], ["M9", 36.700, 87.240], ["M9", 86.700, 137.240], ["M9", 86.700, 187.240], ["M9", 86.700, 237.240], ["M9", 86.700, 287.240], ["M9", 86.700, 337.240], ["M9", 86.700, 37.240], ["M9", 86.700, 387.240], ["M9", 86.700, 437.240], ["M9", 86.700, 487.240], ["M9", 86.700, 87.240]]
sources.VSS = [["M9", 111.700, 112.240], ["M9", 111.700, 12.240], ["M9", 111.700, 162.240], ["M9", 111.700, 212.240], ["M9", 111.700, 262.240], ["M9", 111.700, 312.240], ["M9", 111.700, 362.240], ["M9", 111.700, 412.240], ["M9", 111.700, 462.240], ["M9", 111.700, 62.240], ["M9", 11.700, 112.240], ["M9", 11.700, 12.240], ["M9", 11.700, 162.240], ["M9", 11.700, 212.240], ["M9", 11.700, 262.240], ["M9", 11.700, 312.240], ["M9", 11.700, 362.240], ["M9", 11.700, 412.240], ["M9", 11.700, 462.240], ["M9", 11.700, 62.240], ["M9", 161.700, 112.240], ["M9", 161.700, 12.240], ["M9", 161.700, 162.240], ["M9", 161.700, 212.240], ["M9", 161.700, 262.240], ["M9", 161.700, 312.240], ["M9", 161.700, 362.240], ["M9", 161.700, 412.240], ["M9", 161.700, 462.240], ["M9", 161.700, 62.240], ["M9", 61.700, 112.240], ["M9", 61.700, 12.240], ["M9", 61.700, 162.240], ["M9", 61.700, 212.240], ["M9", 61.700, 262.240], ["M9", 61.700, 312.240], ["M9", 61.700, 362.240], ["M9", 61.700, 412.240], ["M9", 61.700, 462.240], ["M9", 61.700, 62.240]]
