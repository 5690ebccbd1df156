# Bump map of fru, written by scripts/bump_map.py from the power grid's DEF
# 7 columns by 5 rows on a 50 um pitch, VDD and VSS alternating, each fed on its
# M9 strap under the 16 um pad

[power]
sources.VDD = [["M9", 18.660, 6.455], ["M9", 18.660, 12.455], ["M9", 18.660, 18.455], ["M9", 18.660, 106.455], ["M9", 18.660, 112.455], ["M9", 18.660, 118.455], ["M9", 18.660, 206.455], ["M9", 18.660, 212.455], ["M9", 18.660, 218.455], ["M9", 68.660, 56.455], ["M9", 68.660, 62.455], ["M9", 68.660, 68.455], ["M9", 68.660, 156.455], ["M9", 68.660, 162.455], ["M9", 68.660, 168.455], ["M9", 118.660, 6.455], ["M9", 118.660, 12.455], ["M9", 118.660, 18.455], ["M9", 118.660, 106.455], ["M9", 118.660, 112.455], ["M9", 118.660, 118.455], ["M9", 118.660, 206.455], ["M9", 118.660, 212.455], ["M9", 118.660, 218.455], ["M9", 168.660, 56.455], ["M9", 168.660, 62.455], ["M9", 168.660, 68.455], ["M9", 168.660, 156.455], ["M9", 168.660, 162.455], ["M9", 168.660, 168.455], ["M9", 218.660, 6.455], ["M9", 218.660, 12.455], ["M9", 218.660, 18.455], ["M9", 218.660, 106.455], ["M9", 218.660, 112.455], ["M9", 218.660, 118.455], ["M9", 218.660, 206.455], ["M9", 218.660, 212.455], ["M9", 218.660, 218.455], ["M9", 268.660, 56.455], ["M9", 268.660, 62.455], ["M9", 268.660, 68.455], ["M9", 268.660, 156.455], ["M9", 268.660, 162.455], ["M9", 268.660, 168.455], ["M9", 318.660, 6.455], ["M9", 318.660, 12.455], ["M9", 318.660, 18.455], ["M9", 318.660, 106.455], ["M9", 318.660, 112.455], ["M9", 318.660, 118.455], ["M9", 318.660, 206.455], ["M9", 318.660, 212.455], ["M9", 318.660, 218.455]]
sources.VSS = [["M9", 6.160, 56.455], ["M9", 6.160, 62.455], ["M9", 6.160, 68.455], ["M9", 6.160, 156.455], ["M9", 6.160, 162.455], ["M9", 6.160, 168.455], ["M9", 56.160, 6.455], ["M9", 56.160, 12.455], ["M9", 56.160, 18.455], ["M9", 56.160, 106.455], ["M9", 56.160, 112.455], ["M9", 56.160, 118.455], ["M9", 56.160, 206.455], ["M9", 56.160, 212.455], ["M9", 56.160, 218.455], ["M9", 106.160, 56.455], ["M9", 106.160, 62.455], ["M9", 106.160, 68.455], ["M9", 106.160, 156.455], ["M9", 106.160, 162.455], ["M9", 106.160, 168.455], ["M9", 156.160, 6.455], ["M9", 156.160, 12.455], ["M9", 156.160, 18.455], ["M9", 156.160, 106.455], ["M9", 156.160, 112.455], ["M9", 156.160, 118.455], ["M9", 156.160, 206.455], ["M9", 156.160, 212.455], ["M9", 156.160, 218.455], ["M9", 206.160, 56.455], ["M9", 206.160, 62.455], ["M9", 206.160, 68.455], ["M9", 206.160, 156.455], ["M9", 206.160, 162.455], ["M9", 206.160, 168.455], ["M9", 256.160, 6.455], ["M9", 256.160, 12.455], ["M9", 256.160, 18.455], ["M9", 256.160, 106.455], ["M9", 256.160, 112.455], ["M9", 256.160, 118.455], ["M9", 256.160, 206.455], ["M9", 256.160, 212.455], ["M9", 256.160, 218.455], ["M9", 306.160, 56.455], ["M9", 306.160, 62.455], ["M9", 306.160, 68.455], ["M9", 306.160, 156.455], ["M9", 306.160, 162.455], ["M9", 306.160, 168.455]]
