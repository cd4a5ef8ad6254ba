# Bumps of fis_slice, VDD and VSS each on a 50.0 um grid, written by the grid
# stage (flow/top/pdn.tcl, make top-pdn) as 3_pdn.bumps.toml. The sign-off copy in
# signoff/ must match it exactly, which make top-bumps checks.
[power]
sources.VDD = [["M9", 45.823, 13.890], ["M9", 95.823, 13.890], ["M9", 145.823, 13.890], ["M9", 45.823, 63.890], ["M9", 95.823, 63.890], ["M9", 145.823, 63.890], ["M9", 45.823, 113.890], ["M9", 95.823, 113.890], ["M9", 145.823, 113.890], ["M9", 45.823, 163.890], ["M9", 95.823, 163.890], ["M9", 145.823, 163.890], ["M9", 45.823, 213.890], ["M9", 95.823, 213.890], ["M9", 145.823, 213.890], ["M9", 45.823, 263.890], ["M9", 95.823, 263.890], ["M9", 145.823, 263.890], ["M9", 45.823, 313.890], ["M9", 95.823, 313.890], ["M9", 145.823, 313.890]]
sources.VSS = [["M9", 48.948, 35.765], ["M9", 98.948, 35.765], ["M9", 148.948, 35.765], ["M9", 48.948, 85.765], ["M9", 98.948, 85.765], ["M9", 148.948, 85.765], ["M9", 48.948, 135.765], ["M9", 98.948, 135.765], ["M9", 148.948, 135.765], ["M9", 48.948, 185.765], ["M9", 98.948, 185.765], ["M9", 148.948, 185.765], ["M9", 48.948, 235.765], ["M9", 98.948, 235.765], ["M9", 148.948, 235.765], ["M9", 48.948, 285.765], ["M9", 98.948, 285.765], ["M9", 148.948, 285.765]]
