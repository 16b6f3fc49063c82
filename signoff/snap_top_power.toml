# written by scripts/power_sources.tcl from build/snap_top/3_pdn.odb
[power]
sources.VDD = [["M9", 134.988, 135.528], ["M9", 134.988, 185.528], ["M9", 134.988, 235.528], ["M9", 134.988, 285.528], ["M9", 134.988, 335.528], ["M9", 134.988, 35.528], ["M9", 134.988, 385.528], ["M9", 134.988, 435.528], ["M9", 134.988, 485.528], ["M9", 134.988, 85.528], ["M9", 184.988, 135.528], ["M9", 184.988, 185.528], ["M9", 184.988, 235.528], ["M9", 184.988, 285.528], ["M9", 184.988, 335.528], ["M9", 184.988, 35.528], ["M9", 184.988, 385.528], ["M9", 184.988, 435.528], ["M9", 184.988, 485.528], ["M9", 184.988, 85.528], ["M9", 34.988, 135.528], ["M9", 34.988, 185.528], ["M9", 34.988, 235.528], ["M9", 34.988, 285.528], ["M9", 34.988, 335.528], ["M9", 34.988, 35.528], ["M9", 34.988, 385.528], ["M9", 34.988, 435.528], ["M9", 34.988, 485.528], ["M9", 34.988, 85.528], ["M9", 84.988, 135.528], ["M9", 84.988, 185.528], ["M9", 84.988, 235.528], ["M9", 84.988, 285.528], ["M9", 84.988, 335.528], ["M9", 84.988, 35.528], ["M9", 84.988, 385.528], ["M9", 84.988, 435.528], ["M9", 84.988, 485.528], ["M9", 84.988, 85.528]]
sources.VSS = [["M9", 119.363, 113.653], ["M9", 119.363, 13.653], ["M9", 119.363, 163.653], ["M9", 119.363, 213.653], ["M9", 119.363, 263.653], ["M9", 119.363, 313.653], ["M9", 119.363, 363.653], ["M9", 119.363, 413.653], ["M9", 119.363, 463.653], ["M9", 119.363, 63.653], ["M9", 169.363, 113.653], ["M9", 169.363, 13.653], ["M9", 169.363, 163.653], ["M9", 169.363, 213.653], ["M9", 169.363, 263.653], ["M9", 169.363, 313.653], ["M9", 169.363, 363.653], ["M9", 169.363, 413.653], ["M9", 169.363, 463.653], ["M9", 169.363, 63.653], ["M9", 19.363, 113.653], ["M9", 19.363, 13.653], ["M9", 19.363, 163.653], ["M9", 19.363, 213.653], ["M9", 19.363, 263.653], ["M9", 19.363, 313.653], ["M9", 19.363, 363.653], ["M9", 19.363, 413.653], ["M9", 19.363, 463.653], ["M9", 19.363, 63.653], ["M9", 69.363, 113.653], ["M9", 69.363, 13.653], ["M9", 69.363, 163.653], ["M9", 69.363, 213.653], ["M9", 69.363, 263.653], ["M9", 69.363, 313.653], ["M9", 69.363, 363.653], ["M9", 69.363, 413.653], ["M9", 69.363, 463.653], ["M9", 69.363, 63.653]]
