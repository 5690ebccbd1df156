# Bump map of fru, written by scripts/bump_map.py from the power grid's DEF
# 7 columns by 5 rows on a 50 um pitch, VDD and VSS alternating, each fed on its
# M9 strap under the 16 um pad

[power]
sources.VDD = [["M9", 12.410, 5.455], ["M9", 12.410, 7.455], ["M9", 12.410, 9.455], ["M9", 12.410, 11.455], ["M9", 12.410, 13.455], ["M9", 12.410, 15.455], ["M9", 12.410, 17.455], ["M9", 12.410, 19.455], ["M9", 12.410, 105.455], ["M9", 12.410, 107.455], ["M9", 12.410, 109.455], ["M9", 12.410, 111.455], ["M9", 12.410, 113.455], ["M9", 12.410, 115.455], ["M9", 12.410, 117.455], ["M9", 12.410, 119.455], ["M9", 12.410, 205.455], ["M9", 12.410, 207.455], ["M9", 12.410, 209.455], ["M9", 12.410, 211.455], ["M9", 12.410, 213.455], ["M9", 12.410, 215.455], ["M9", 12.410, 217.455], ["M9", 12.410, 219.455], ["M9", 62.410, 55.455], ["M9", 62.410, 57.455], ["M9", 62.410, 59.455], ["M9", 62.410, 61.455], ["M9", 62.410, 63.455], ["M9", 62.410, 65.455], ["M9", 62.410, 67.455], ["M9", 62.410, 69.455], ["M9", 62.410, 155.455], ["M9", 62.410, 157.455], ["M9", 62.410, 159.455], ["M9", 62.410, 161.455], ["M9", 62.410, 163.455], ["M9", 62.410, 165.455], ["M9", 62.410, 167.455], ["M9", 62.410, 169.455], ["M9", 112.410, 5.455], ["M9", 112.410, 7.455], ["M9", 112.410, 9.455], ["M9", 112.410, 11.455], ["M9", 112.410, 13.455], ["M9", 112.410, 15.455], ["M9", 112.410, 17.455], ["M9", 112.410, 19.455], ["M9", 112.410, 105.455], ["M9", 112.410, 107.455], ["M9", 112.410, 109.455], ["M9", 112.410, 111.455], ["M9", 112.410, 113.455], ["M9", 112.410, 115.455], ["M9", 112.410, 117.455], ["M9", 112.410, 119.455], ["M9", 112.410, 205.455], ["M9", 112.410, 207.455], ["M9", 112.410, 209.455], ["M9", 112.410, 211.455], ["M9", 112.410, 213.455], ["M9", 112.410, 215.455], ["M9", 112.410, 217.455], ["M9", 112.410, 219.455], ["M9", 162.410, 55.455], ["M9", 162.410, 57.455], ["M9", 162.410, 59.455], ["M9", 162.410, 61.455], ["M9", 162.410, 63.455], ["M9", 162.410, 65.455], ["M9", 162.410, 67.455], ["M9", 162.410, 69.455], ["M9", 162.410, 155.455], ["M9", 162.410, 157.455], ["M9", 162.410, 159.455], ["M9", 162.410, 161.455], ["M9", 162.410, 163.455], ["M9", 162.410, 165.455], ["M9", 162.410, 167.455], ["M9", 162.410, 169.455], ["M9", 212.410, 5.455], ["M9", 212.410, 7.455], ["M9", 212.410, 9.455], ["M9", 212.410, 11.455], ["M9", 212.410, 13.455], ["M9", 212.410, 15.455], ["M9", 212.410, 17.455], ["M9", 212.410, 19.455], ["M9", 212.410, 105.455], ["M9", 212.410, 107.455], ["M9", 212.410, 109.455], ["M9", 212.410, 111.455], ["M9", 212.410, 113.455], ["M9", 212.410, 115.455], ["M9", 212.410, 117.455], ["M9", 212.410, 119.455], ["M9", 212.410, 205.455], ["M9", 212.410, 207.455], ["M9", 212.410, 209.455], ["M9", 212.410, 211.455], ["M9", 212.410, 213.455], ["M9", 212.410, 215.455], ["M9", 212.410, 217.455], ["M9", 212.410, 219.455], ["M9", 262.410, 55.455], ["M9", 262.410, 57.455], ["M9", 262.410, 59.455], ["M9", 262.410, 61.455], ["M9", 262.410, 63.455], ["M9", 262.410, 65.455], ["M9", 262.410, 67.455], ["M9", 262.410, 69.455], ["M9", 262.410, 155.455], ["M9", 262.410, 157.455], ["M9", 262.410, 159.455], ["M9", 262.410, 161.455], ["M9", 262.410, 163.455], ["M9", 262.410, 165.455], ["M9", 262.410, 167.455], ["M9", 262.410, 169.455], ["M9", 312.410, 5.455], ["M9", 312.410, 7.455], ["M9", 312.410, 9.455], ["M9", 312.410, 11.455], ["M9", 312.410, 13.455], ["M9", 312.410, 15.455], ["M9", 312.410, 17.455], ["M9", 312.410, 19.455], ["M9", 312.410, 105.455], ["M9", 312.410, 107.455], ["M9", 312.410, 109.455], ["M9", 312.410, 111.455], ["M9", 312.410, 113.455], ["M9", 312.410, 115.455], ["M9", 312.410, 117.455], ["M9", 312.410, 119.455], ["M9", 312.410, 205.455], ["M9", 312.410, 207.455], ["M9", 312.410, 209.455], ["M9", 312.410, 211.455], ["M9", 312.410, 213.455], ["M9", 312.410, 215.455], ["M9", 312.410, 217.455], ["M9", 312.410, 219.455]]
sources.VSS = [["M9", 6.160, 55.455], ["M9", 6.160, 57.455], ["M9", 6.160, 59.455], ["M9", 6.160, 61.455], ["M9", 6.160, 63.455], ["M9", 6.160, 65.455], ["M9", 6.160, 67.455], ["M9", 6.160, 69.455], ["M9", 6.160, 155.455], ["M9", 6.160, 157.455], ["M9", 6.160, 159.455], ["M9", 6.160, 161.455], ["M9", 6.160, 163.455], ["M9", 6.160, 165.455], ["M9", 6.160, 167.455], ["M9", 6.160, 169.455], ["M9", 56.160, 5.455], ["M9", 56.160, 7.455], ["M9", 56.160, 9.455], ["M9", 56.160, 11.455], ["M9", 56.160, 13.455], ["M9", 56.160, 15.455], ["M9", 56.160, 17.455], ["M9", 56.160, 19.455], ["M9", 56.160, 105.455], ["M9", 56.160, 107.455], ["M9", 56.160, 109.455], ["M9", 56.160, 111.455], ["M9", 56.160, 113.455], ["M9", 56.160, 115.455], ["M9", 56.160, 117.455], ["M9", 56.160, 119.455], ["M9", 56.160, 205.455], ["M9", 56.160, 207.455], ["M9", 56.160, 209.455], ["M9", 56.160, 211.455], ["M9", 56.160, 213.455], ["M9", 56.160, 215.455], ["M9", 56.160, 217.455], ["M9", 56.160, 219.455], ["M9", 106.160, 55.455], ["M9", 106.160, 57.455], ["M9", 106.160, 59.455], ["M9", 106.160, 61.455], ["M9", 106.160, 63.455], ["M9", 106.160, 65.455], ["M9", 106.160, 67.455], ["M9", 106.160, 69.455], ["M9", 106.160, 155.455], ["M9", 106.160, 157.455], ["M9", 106.160, 159.455], ["M9", 106.160, 161.455], ["M9", 106.160, 163.455], ["M9", 106.160, 165.455], ["M9", 106.160, 167.455], ["M9", 106.160, 169.455], ["M9", 156.160, 5.455], ["M9", 156.160, 7.455], ["M9", 156.160, 9.455], ["M9", 156.160, 11.455], ["M9", 156.160, 13.455], ["M9", 156.160, 15.455], ["M9", 156.160, 17.455], ["M9", 156.160, 19.455], ["M9", 156.160, 105.455], ["M9", 156.160, 107.455], ["M9", 156.160, 109.455], ["M9", 156.160, 111.455], ["M9", 156.160, 113.455], ["M9", 156.160, 115.455], ["M9", 156.160, 117.455], ["M9", 156.160, 119.455], ["M9", 156.160, 205.455], ["M9", 156.160, 207.455], ["M9", 156.160, 209.455], ["M9", 156.160, 211.455], ["M9", 156.160, 213.455], ["M9", 156.160, 215.455], ["M9", 156.160, 217.455], ["M9", 156.160, 219.455], ["M9", 206.160, 55.455], ["M9", 206.160, 57.455], ["M9", 206.160, 59.455], ["M9", 206.160, 61.455], ["M9", 206.160, 63.455], ["M9", 206.160, 65.455], ["M9", 206.160, 67.455], ["M9", 206.160, 69.455], ["M9", 206.160, 155.455], ["M9", 206.160, 157.455], ["M9", 206.160, 159.455], ["M9", 206.160, 161.455], ["M9", 206.160, 163.455], ["M9", 206.160, 165.455], ["M9", 206.160, 167.455], ["M9", 206.160, 169.455], ["M9", 256.160, 5.455], ["M9", 256.160, 7.455], ["M9", 256.160, 9.455], ["M9", 256.160, 11.455], ["M9", 256.160, 13.455], ["M9", 256.160, 15.455], ["M9", 256.160, 17.455], ["M9", 256.160, 19.455], ["M9", 256.160, 105.455], ["M9", 256.160, 107.455], ["M9", 256.160, 109.455], ["M9", 256.160, 111.455], ["M9", 256.160, 113.455], ["M9", 256.160, 115.455], ["M9", 256.160, 117.455], ["M9", 256.160, 119.455], ["M9", 256.160, 205.455], ["M9", 256.160, 207.455], ["M9", 256.160, 209.455], ["M9", 256.160, 211.455], ["M9", 256.160, 213.455], ["M9", 256.160, 215.455], ["M9", 256.160, 217.455], ["M9", 256.160, 219.455], ["M9", 306.160, 55.455], ["M9", 306.160, 57.455], ["M9", 306.160, 59.455], ["M9", 306.160, 61.455], ["M9", 306.160, 63.455], ["M9", 306.160, 65.455], ["M9", 306.160, 67.455], ["M9", 306.160, 69.455], ["M9", 306.160, 155.455], ["M9", 306.160, 157.455], ["M9", 306.160, 159.455], ["M9", 306.160, 161.455], ["M9", 306.160, 163.455], ["M9", 306.160, 165.455], ["M9", 306.160, 167.455], ["M9", 306.160, 169.455]]
