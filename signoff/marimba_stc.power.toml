# Written by scripts/feed_points.py from the final DEF (make feed-points-update).
# Every M9 strap of the block is a supply pin, and the chip's straps on the
# same pitch join it at the north and south die edges, so each strap is fed
# at both of its ends.

[power]
sources.VDD = [
  ["M9", 4.880, 0.800],
  ["M9", 4.880, 170.380],
  ["M9", 15.120, 0.800],
  ["M9", 15.120, 170.380],
  ["M9", 25.360, 0.800],
  ["M9", 25.360, 170.380],
  ["M9", 35.600, 0.800],
  ["M9", 35.600, 170.380],
  ["M9", 45.840, 0.800],
  ["M9", 45.840, 170.380],
  ["M9", 56.080, 0.800],
  ["M9", 56.080, 170.380],
  ["M9", 66.320, 0.800],
  ["M9", 66.320, 170.380],
  ["M9", 76.560, 0.800],
  ["M9", 76.560, 170.380],
  ["M9", 86.800, 0.800],
  ["M9", 86.800, 170.380],
  ["M9", 97.040, 0.800],
  ["M9", 97.040, 170.380],
  ["M9", 107.280, 0.800],
  ["M9", 107.280, 170.380],
  ["M9", 117.520, 0.800],
  ["M9", 117.520, 170.380],
  ["M9", 127.760, 0.800],
  ["M9", 127.760, 170.380],
  ["M9", 138.000, 0.800],
  ["M9", 138.000, 170.380],
  ["M9", 148.240, 0.800],
  ["M9", 148.240, 170.380],
  ["M9", 158.480, 0.800],
  ["M9", 158.480, 170.380],
  ["M9", 168.720, 0.800],
  ["M9", 168.720, 170.380],
  ["M9", 178.960, 0.800],
  ["M9", 178.960, 170.380],
  ["M9", 189.200, 0.800],
  ["M9", 189.200, 170.380],
  ["M9", 199.440, 0.800],
  ["M9", 199.440, 170.380],
  ["M9", 209.680, 0.800],
  ["M9", 209.680, 170.380],
  ["M9", 219.920, 0.800],
  ["M9", 219.920, 170.380],
  ["M9", 230.160, 0.800],
  ["M9", 230.160, 170.380],
  ["M9", 240.400, 0.800],
  ["M9", 240.400, 170.380],
  ["M9", 250.640, 0.800],
  ["M9", 250.640, 170.380],
  ["M9", 260.880, 0.800],
  ["M9", 260.880, 170.380],
  ["M9", 271.120, 0.800],
  ["M9", 271.120, 170.380],
  ["M9", 281.360, 0.800],
  ["M9", 281.360, 170.380],
  ["M9", 291.600, 0.800],
  ["M9", 291.600, 170.380],
  ["M9", 301.840, 0.800],
  ["M9", 301.840, 170.380],
  ["M9", 312.080, 0.800],
  ["M9", 312.080, 170.380],
  ["M9", 322.320, 0.800],
  ["M9", 322.320, 170.380],
  ["M9", 332.560, 0.800],
  ["M9", 332.560, 170.380],
  ["M9", 342.800, 0.800],
  ["M9", 342.800, 170.380],
  ["M9", 353.040, 0.800],
  ["M9", 353.040, 170.380],
  ["M9", 363.280, 0.800],
  ["M9", 363.280, 170.380],
  ["M9", 373.520, 0.800],
  ["M9", 373.520, 170.380],
  ["M9", 383.760, 0.800],
  ["M9", 383.760, 170.380],
  ["M9", 394.000, 0.800],
  ["M9", 394.000, 170.380],
  ["M9", 404.240, 0.800],
  ["M9", 404.240, 170.380],
  ["M9", 414.480, 0.800],
  ["M9", 414.480, 170.380],
  ["M9", 424.720, 0.800],
  ["M9", 424.720, 170.380],
  ["M9", 434.960, 0.800],
  ["M9", 434.960, 170.380],
  ["M9", 445.200, 0.800],
  ["M9", 445.200, 170.380],
  ["M9", 455.440, 0.800],
  ["M9", 455.440, 170.380],
  ["M9", 465.680, 0.800],
  ["M9", 465.680, 170.380],
  ["M9", 475.920, 0.800],
  ["M9", 475.920, 170.380],
  ["M9", 486.160, 0.800],
  ["M9", 486.160, 170.380],
  ["M9", 496.400, 0.800],
  ["M9", 496.400, 170.380],
  ["M9", 506.640, 0.800],
  ["M9", 506.640, 170.380],
  ["M9", 516.880, 0.800],
  ["M9", 516.880, 170.380],
  ["M9", 527.120, 0.800],
  ["M9", 527.120, 170.380],
  ["M9", 537.360, 0.800],
  ["M9", 537.360, 170.380],
  ["M9", 547.600, 0.800],
  ["M9", 547.600, 170.380],
  ["M9", 557.840, 0.800],
  ["M9", 557.840, 170.380],
  ["M9", 568.080, 0.800],
  ["M9", 568.080, 170.380],
  ["M9", 578.320, 0.800],
  ["M9", 578.320, 170.380],
  ["M9", 588.560, 0.800],
  ["M9", 588.560, 170.380],
  ["M9", 598.800, 0.800],
  ["M9", 598.800, 170.380],
  ["M9", 609.040, 0.800],
  ["M9", 609.040, 170.380],
  ["M9", 619.280, 0.800],
  ["M9", 619.280, 170.380],
  ["M9", 629.520, 0.800],
  ["M9", 629.520, 170.380],
  ["M9", 639.760, 0.800],
  ["M9", 639.760, 170.380],
  ["M9", 650.000, 0.800],
  ["M9", 650.000, 170.380],
  ["M9", 660.240, 0.800],
  ["M9", 660.240, 170.380],
  ["M9", 670.480, 0.800],
  ["M9", 670.480, 170.380],
  ["M9", 680.720, 0.800],
  ["M9", 680.720, 170.380],
  ["M9", 690.960, 0.800],
  ["M9", 690.960, 170.380],
  ["M9", 701.200, 0.800],
  ["M9", 701.200, 170.380],
  ["M9", 711.440, 0.800],
  ["M9", 711.440, 170.380],
  ["M9", 721.680, 0.800],
  ["M9", 721.680, 170.380],
  ["M9", 731.920, 0.800],
  ["M9", 731.920, 170.380],
  ["M9", 742.160, 0.800],
  ["M9", 742.160, 170.380],
  ["M9", 752.400, 0.800],
  ["M9", 752.400, 170.380],
  ["M9", 762.640, 0.800],
  ["M9", 762.640, 170.380],
  ["M9", 772.880, 0.800],
  ["M9", 772.880, 170.380],
  ["M9", 783.120, 0.800],
  ["M9", 783.120, 170.380],
  ["M9", 793.360, 0.800],
  ["M9", 793.360, 170.380],
  ["M9", 803.600, 0.800],
  ["M9", 803.600, 170.380],
  ["M9", 813.840, 0.800],
  ["M9", 813.840, 170.380],
  ["M9", 824.080, 0.800],
  ["M9", 824.080, 170.380],
  ["M9", 834.320, 0.800],
  ["M9", 834.320, 170.380],
  ["M9", 844.560, 0.800],
  ["M9", 844.560, 170.380],
  ["M9", 854.800, 0.800],
  ["M9", 854.800, 170.380],
  ["M9", 865.040, 0.800],
  ["M9", 865.040, 170.380],
  ["M9", 875.280, 0.800],
  ["M9", 875.280, 170.380],
  ["M9", 885.520, 0.800],
  ["M9", 885.520, 170.380],
  ["M9", 895.760, 0.800],
  ["M9", 895.760, 170.380],
  ["M9", 906.000, 0.800],
  ["M9", 906.000, 170.380],
  ["M9", 916.240, 0.800],
  ["M9", 916.240, 170.380],
  ["M9", 926.480, 0.800],
  ["M9", 926.480, 170.380],
  ["M9", 936.720, 0.800],
  ["M9", 936.720, 170.380],
  ["M9", 946.960, 0.800],
  ["M9", 946.960, 170.380],
  ["M9", 957.200, 0.800],
  ["M9", 957.200, 170.380],
  ["M9", 967.440, 0.800],
  ["M9", 967.440, 170.380],
  ["M9", 977.680, 0.800],
  ["M9", 977.680, 170.380],
  ["M9", 987.920, 0.800],
  ["M9", 987.920, 170.380],
  ["M9", 998.160, 0.800],
  ["M9", 998.160, 170.380],
  ["M9", 1008.400, 0.800],
  ["M9", 1008.400, 170.380],
  ["M9", 1018.640, 0.800],
  ["M9", 1018.640, 170.380],
  ["M9", 1028.880, 0.800],
  ["M9", 1028.880, 170.380],
  ["M9", 1039.120, 0.800],
  ["M9", 1039.120, 170.380],
  ["M9", 1049.360, 0.800],
  ["M9", 1049.360, 170.380],
  ["M9", 1059.600, 0.800],
  ["M9", 1059.600, 170.380],
  ["M9", 1069.840, 0.800],
  ["M9", 1069.840, 170.380],
  ["M9", 1080.080, 0.800],
  ["M9", 1080.080, 170.380],
  ["M9", 1090.320, 0.800],
  ["M9", 1090.320, 170.380],
  ["M9", 1100.560, 0.800],
  ["M9", 1100.560, 170.380],
  ["M9", 1110.800, 0.800],
  ["M9", 1110.800, 170.380],
  ["M9", 1121.040, 0.800],
  ["M9", 1121.040, 170.380],
  ["M9", 1131.280, 0.800],
  ["M9", 1131.280, 170.380],
  ["M9", 1141.520, 0.800],
  ["M9", 1141.520, 170.380],
  ["M9", 1151.760, 0.800],
  ["M9", 1151.760, 170.380],
  ["M9", 1162.000, 0.800],
  ["M9", 1162.000, 170.380],
  ["M9", 1172.240, 0.800],
  ["M9", 1172.240, 170.380],
  ["M9", 1182.480, 0.800],
  ["M9", 1182.480, 170.380],
  ["M9", 1192.720, 0.800],
  ["M9", 1192.720, 170.380],
  ["M9", 1202.960, 0.800],
  ["M9", 1202.960, 170.380],
  ["M9", 1213.200, 0.800],
  ["M9", 1213.200, 170.380],
  ["M9", 1223.440, 0.800],
  ["M9", 1223.440, 170.380],
  ["M9", 1233.680, 0.800],
  ["M9", 1233.680, 170.380],
  ["M9", 1243.920, 0.800],
  ["M9", 1243.920, 170.380],
  ["M9", 1254.160, 0.800],
  ["M9", 1254.160, 170.380],
  ["M9", 1264.400, 0.800],
  ["M9", 1264.400, 170.380],
  ["M9", 1274.640, 0.800],
  ["M9", 1274.640, 170.380],
  ["M9", 1284.880, 0.800],
  ["M9", 1284.880, 170.380],
  ["M9", 1295.120, 0.800],
  ["M9", 1295.120, 170.380],
  ["M9", 1305.360, 0.800],
  ["M9", 1305.360, 170.380],
  ["M9", 1315.600, 0.800],
  ["M9", 1315.600, 170.380],
  ["M9", 1325.840, 0.800],
  ["M9", 1325.840, 170.380],
  ["M9", 1336.080, 0.800],
  ["M9", 1336.080, 170.380],
  ["M9", 1346.320, 0.800],
  ["M9", 1346.320, 170.380],
  ["M9", 1356.560, 0.800],
  ["M9", 1356.560, 170.380],
  ["M9", 1366.800, 0.800],
  ["M9", 1366.800, 170.380],
  ["M9", 1377.040, 0.800],
  ["M9", 1377.040, 170.380],
  ["M9", 1387.280, 0.800],
  ["M9", 1387.280, 170.380],
  ["M9", 1397.520, 0.800],
  ["M9", 1397.520, 170.380],
  ["M9", 1407.760, 0.800],
  ["M9", 1407.760, 170.380],
  ["M9", 1418.000, 0.800],
  ["M9", 1418.000, 170.380],
  ["M9", 1428.240, 0.800],
  ["M9", 1428.240, 170.380],
  ["M9", 1438.480, 0.800],
  ["M9", 1438.480, 170.380],
  ["M9", 1448.720, 0.800],
  ["M9", 1448.720, 170.380],
  ["M9", 1458.960, 0.800],
  ["M9", 1458.960, 170.380],
  ["M9", 1469.200, 0.800],
  ["M9", 1469.200, 170.380],
  ["M9", 1479.440, 0.800],
  ["M9", 1479.440, 170.380],
  ["M9", 1489.680, 0.800],
  ["M9", 1489.680, 170.380],
  ["M9", 1499.920, 0.800],
  ["M9", 1499.920, 170.380],
  ["M9", 1510.160, 0.800],
  ["M9", 1510.160, 170.380],
  ["M9", 1520.400, 0.800],
  ["M9", 1520.400, 170.380],
  ["M9", 1530.640, 0.800],
  ["M9", 1530.640, 170.380],
  ["M9", 1540.880, 0.800],
  ["M9", 1540.880, 170.380],
  ["M9", 1551.120, 0.800],
  ["M9", 1551.120, 170.380],
  ["M9", 1561.360, 0.800],
  ["M9", 1561.360, 170.380],
  ["M9", 1571.600, 0.800],
  ["M9", 1571.600, 170.380],
  ["M9", 1581.840, 0.800],
  ["M9", 1581.840, 170.380],
  ["M9", 1592.080, 0.800],
  ["M9", 1592.080, 170.380],
  ["M9", 1602.320, 0.800],
  ["M9", 1602.320, 170.380],
  ["M9", 1612.560, 0.800],
  ["M9", 1612.560, 170.380],
  ["M9", 1622.800, 0.800],
  ["M9", 1622.800, 170.380],
  ["M9", 1633.040, 0.800],
  ["M9", 1633.040, 170.380],
  ["M9", 1643.280, 0.800],
  ["M9", 1643.280, 170.380],
  ["M9", 1653.520, 0.800],
  ["M9", 1653.520, 170.380],
  ["M9", 1663.760, 0.800],
  ["M9", 1663.760, 170.380],
  ["M9", 1674.000, 0.800],
  ["M9", 1674.000, 170.380],
  ["M9", 1684.240, 0.800],
  ["M9", 1684.240, 170.380],
  ["M9", 1694.480, 0.800],
  ["M9", 1694.480, 170.380],
  ["M9", 1704.720, 0.800],
  ["M9", 1704.720, 170.380],
  ["M9", 1714.960, 0.800],
  ["M9", 1714.960, 170.380],
  ["M9", 1725.200, 0.800],
  ["M9", 1725.200, 170.380],
  ["M9", 1735.440, 0.800],
  ["M9", 1735.440, 170.380],
  ["M9", 1745.680, 0.800],
  ["M9", 1745.680, 170.380],
  ["M9", 1755.920, 0.800],
  ["M9", 1755.920, 170.380],
  ["M9", 1766.160, 0.800],
  ["M9", 1766.160, 170.380],
  ["M9", 1776.400, 0.800],
  ["M9", 1776.400, 170.380],
  ["M9", 1786.640, 0.800],
  ["M9", 1786.640, 170.380],
  ["M9", 1796.880, 0.800],
  ["M9", 1796.880, 170.380],
  ["M9", 1807.120, 0.800],
  ["M9", 1807.120, 170.380],
  ["M9", 1817.360, 0.800],
  ["M9", 1817.360, 170.380],
  ["M9", 1827.600, 0.800],
  ["M9", 1827.600, 170.380],
  ["M9", 1837.840, 0.800],
  ["M9", 1837.840, 170.380],
  ["M9", 1848.080, 0.800],
  ["M9", 1848.080, 170.380],
  ["M9", 1858.320, 0.800],
  ["M9", 1858.320, 170.380],
  ["M9", 1868.560, 0.800],
  ["M9", 1868.560, 170.380],
  ["M9", 1878.800, 0.800],
  ["M9", 1878.800, 170.380],
  ["M9", 1889.040, 0.800],
  ["M9", 1889.040, 170.380],
  ["M9", 1899.280, 0.800],
  ["M9", 1899.280, 170.380],
  ["M9", 1909.520, 0.800],
  ["M9", 1909.520, 170.380],
  ["M9", 1919.760, 0.800],
  ["M9", 1919.760, 170.380],
  ["M9", 1930.000, 0.800],
  ["M9", 1930.000, 170.380],
  ["M9", 1940.240, 0.800],
  ["M9", 1940.240, 170.380],
  ["M9", 1950.480, 0.800],
  ["M9", 1950.480, 170.380],
  ["M9", 1960.720, 0.800],
  ["M9", 1960.720, 170.380],
  ["M9", 1970.960, 0.800],
  ["M9", 1970.960, 170.380],
  ["M9", 1981.200, 0.800],
  ["M9", 1981.200, 170.380],
  ["M9", 1991.440, 0.800],
  ["M9", 1991.440, 170.380],
  ["M9", 2001.680, 0.800],
  ["M9", 2001.680, 170.380],
  ["M9", 2011.920, 0.800],
  ["M9", 2011.920, 170.380],
  ["M9", 2022.160, 0.800],
  ["M9", 2022.160, 170.380],
  ["M9", 2032.400, 0.800],
  ["M9", 2032.400, 170.380],
  ["M9", 2042.640, 0.800],
  ["M9", 2042.640, 170.380],
  ["M9", 2052.880, 0.800],
  ["M9", 2052.880, 170.380],
]
sources.VSS = [
  ["M9", 10.000, 0.800],
  ["M9", 10.000, 170.380],
  ["M9", 20.240, 0.800],
  ["M9", 20.240, 170.380],
  ["M9", 30.480, 0.800],
  ["M9", 30.480, 170.380],
  ["M9", 40.720, 0.800],
  ["M9", 40.720, 170.380],
  ["M9", 50.960, 0.800],
  ["M9", 50.960, 170.380],
  ["M9", 61.200, 0.800],
  ["M9", 61.200, 170.380],
  ["M9", 71.440, 0.800],
  ["M9", 71.440, 170.380],
  ["M9", 81.680, 0.800],
  ["M9", 81.680, 170.380],
  ["M9", 91.920, 0.800],
  ["M9", 91.920, 170.380],
  ["M9", 102.160, 0.800],
  ["M9", 102.160, 170.380],
  ["M9", 112.400, 0.800],
  ["M9", 112.400, 170.380],
  ["M9", 122.640, 0.800],
  ["M9", 122.640, 170.380],
  ["M9", 132.880, 0.800],
  ["M9", 132.880, 170.380],
  ["M9", 143.120, 0.800],
  ["M9", 143.120, 170.380],
  ["M9", 153.360, 0.800],
  ["M9", 153.360, 170.380],
  ["M9", 163.600, 0.800],
  ["M9", 163.600, 170.380],
  ["M9", 173.840, 0.800],
  ["M9", 173.840, 170.380],
  ["M9", 184.080, 0.800],
  ["M9", 184.080, 170.380],
  ["M9", 194.320, 0.800],
  ["M9", 194.320, 170.380],
  ["M9", 204.560, 0.800],
  ["M9", 204.560, 170.380],
  ["M9", 214.800, 0.800],
  ["M9", 214.800, 170.380],
  ["M9", 225.040, 0.800],
  ["M9", 225.040, 170.380],
  ["M9", 235.280, 0.800],
  ["M9", 235.280, 170.380],
  ["M9", 245.520, 0.800],
  ["M9", 245.520, 170.380],
  ["M9", 255.760, 0.800],
  ["M9", 255.760, 170.380],
  ["M9", 266.000, 0.800],
  ["M9", 266.000, 170.380],
  ["M9", 276.240, 0.800],
  ["M9", 276.240, 170.380],
  ["M9", 286.480, 0.800],
  ["M9", 286.480, 170.380],
  ["M9", 296.720, 0.800],
  ["M9", 296.720, 170.380],
  ["M9", 306.960, 0.800],
  ["M9", 306.960, 170.380],
  ["M9", 317.200, 0.800],
  ["M9", 317.200, 170.380],
  ["M9", 327.440, 0.800],
  ["M9", 327.440, 170.380],
  ["M9", 337.680, 0.800],
  ["M9", 337.680, 170.380],
  ["M9", 347.920, 0.800],
  ["M9", 347.920, 170.380],
  ["M9", 358.160, 0.800],
  ["M9", 358.160, 170.380],
  ["M9", 368.400, 0.800],
  ["M9", 368.400, 170.380],
  ["M9", 378.640, 0.800],
  ["M9", 378.640, 170.380],
  ["M9", 388.880, 0.800],
  ["M9", 388.880, 170.380],
  ["M9", 399.120, 0.800],
  ["M9", 399.120, 170.380],
  ["M9", 409.360, 0.800],
  ["M9", 409.360, 170.380],
  ["M9", 419.600, 0.800],
  ["M9", 419.600, 170.380],
  ["M9", 429.840, 0.800],
  ["M9", 429.840, 170.380],
  ["M9", 440.080, 0.800],
  ["M9", 440.080, 170.380],
  ["M9", 450.320, 0.800],
  ["M9", 450.320, 170.380],
  ["M9", 460.560, 0.800],
  ["M9", 460.560, 170.380],
  ["M9", 470.800, 0.800],
  ["M9", 470.800, 170.380],
  ["M9", 481.040, 0.800],
  ["M9", 481.040, 170.380],
  ["M9", 491.280, 0.800],
  ["M9", 491.280, 170.380],
  ["M9", 501.520, 0.800],
  ["M9", 501.520, 170.380],
  ["M9", 511.760, 0.800],
  ["M9", 511.760, 170.380],
  ["M9", 522.000, 0.800],
  ["M9", 522.000, 170.380],
  ["M9", 532.240, 0.800],
  ["M9", 532.240, 170.380],
  ["M9", 542.480, 0.800],
  ["M9", 542.480, 170.380],
  ["M9", 552.720, 0.800],
  ["M9", 552.720, 170.380],
  ["M9", 562.960, 0.800],
  ["M9", 562.960, 170.380],
  ["M9", 573.200, 0.800],
  ["M9", 573.200, 170.380],
  ["M9", 583.440, 0.800],
  ["M9", 583.440, 170.380],
  ["M9", 593.680, 0.800],
  ["M9", 593.680, 170.380],
  ["M9", 603.920, 0.800],
  ["M9", 603.920, 170.380],
  ["M9", 614.160, 0.800],
  ["M9", 614.160, 170.380],
  ["M9", 624.400, 0.800],
  ["M9", 624.400, 170.380],
  ["M9", 634.640, 0.800],
  ["M9", 634.640, 170.380],
  ["M9", 644.880, 0.800],
  ["M9", 644.880, 170.380],
  ["M9", 655.120, 0.800],
  ["M9", 655.120, 170.380],
  ["M9", 665.360, 0.800],
  ["M9", 665.360, 170.380],
  ["M9", 675.600, 0.800],
  ["M9", 675.600, 170.380],
  ["M9", 685.840, 0.800],
  ["M9", 685.840, 170.380],
  ["M9", 696.080, 0.800],
  ["M9", 696.080, 170.380],
  ["M9", 706.320, 0.800],
  ["M9", 706.320, 170.380],
  ["M9", 716.560, 0.800],
  ["M9", 716.560, 170.380],
  ["M9", 726.800, 0.800],
  ["M9", 726.800, 170.380],
  ["M9", 737.040, 0.800],
  ["M9", 737.040, 170.380],
  ["M9", 747.280, 0.800],
  ["M9", 747.280, 170.380],
  ["M9", 757.520, 0.800],
  ["M9", 757.520, 170.380],
  ["M9", 767.760, 0.800],
  ["M9", 767.760, 170.380],
  ["M9", 778.000, 0.800],
  ["M9", 778.000, 170.380],
  ["M9", 788.240, 0.800],
  ["M9", 788.240, 170.380],
  ["M9", 798.480, 0.800],
  ["M9", 798.480, 170.380],
  ["M9", 808.720, 0.800],
  ["M9", 808.720, 170.380],
  ["M9", 818.960, 0.800],
  ["M9", 818.960, 170.380],
  ["M9", 829.200, 0.800],
  ["M9", 829.200, 170.380],
  ["M9", 839.440, 0.800],
  ["M9", 839.440, 170.380],
  ["M9", 849.680, 0.800],
  ["M9", 849.680, 170.380],
  ["M9", 859.920, 0.800],
  ["M9", 859.920, 170.380],
  ["M9", 870.160, 0.800],
  ["M9", 870.160, 170.380],
  ["M9", 880.400, 0.800],
  ["M9", 880.400, 170.380],
  ["M9", 890.640, 0.800],
  ["M9", 890.640, 170.380],
  ["M9", 900.880, 0.800],
  ["M9", 900.880, 170.380],
  ["M9", 911.120, 0.800],
  ["M9", 911.120, 170.380],
  ["M9", 921.360, 0.800],
  ["M9", 921.360, 170.380],
  ["M9", 931.600, 0.800],
  ["M9", 931.600, 170.380],
  ["M9", 941.840, 0.800],
  ["M9", 941.840, 170.380],
  ["M9", 952.080, 0.800],
  ["M9", 952.080, 170.380],
  ["M9", 962.320, 0.800],
  ["M9", 962.320, 170.380],
  ["M9", 972.560, 0.800],
  ["M9", 972.560, 170.380],
  ["M9", 982.800, 0.800],
  ["M9", 982.800, 170.380],
  ["M9", 993.040, 0.800],
  ["M9", 993.040, 170.380],
  ["M9", 1003.280, 0.800],
  ["M9", 1003.280, 170.380],
  ["M9", 1013.520, 0.800],
  ["M9", 1013.520, 170.380],
  ["M9", 1023.760, 0.800],
  ["M9", 1023.760, 170.380],
  ["M9", 1034.000, 0.800],
  ["M9", 1034.000, 170.380],
  ["M9", 1044.240, 0.800],
  ["M9", 1044.240, 170.380],
  ["M9", 1054.480, 0.800],
  ["M9", 1054.480, 170.380],
  ["M9", 1064.720, 0.800],
  ["M9", 1064.720, 170.380],
  ["M9", 1074.960, 0.800],
  ["M9", 1074.960, 170.380],
  ["M9", 1085.200, 0.800],
  ["M9", 1085.200, 170.380],
  ["M9", 1095.440, 0.800],
  ["M9", 1095.440, 170.380],
  ["M9", 1105.680, 0.800],
  ["M9", 1105.680, 170.380],
  ["M9", 1115.920, 0.800],
  ["M9", 1115.920, 170.380],
  ["M9", 1126.160, 0.800],
  ["M9", 1126.160, 170.380],
  ["M9", 1136.400, 0.800],
  ["M9", 1136.400, 170.380],
  ["M9", 1146.640, 0.800],
  ["M9", 1146.640, 170.380],
  ["M9", 1156.880, 0.800],
  ["M9", 1156.880, 170.380],
  ["M9", 1167.120, 0.800],
  ["M9", 1167.120, 170.380],
  ["M9", 1177.360, 0.800],
  ["M9", 1177.360, 170.380],
  ["M9", 1187.600, 0.800],
  ["M9", 1187.600, 170.380],
  ["M9", 1197.840, 0.800],
  ["M9", 1197.840, 170.380],
  ["M9", 1208.080, 0.800],
  ["M9", 1208.080, 170.380],
  ["M9", 1218.320, 0.800],
  ["M9", 1218.320, 170.380],
  ["M9", 1228.560, 0.800],
  ["M9", 1228.560, 170.380],
  ["M9", 1238.800, 0.800],
  ["M9", 1238.800, 170.380],
  ["M9", 1249.040, 0.800],
  ["M9", 1249.040, 170.380],
  ["M9", 1259.280, 0.800],
  ["M9", 1259.280, 170.380],
  ["M9", 1269.520, 0.800],
  ["M9", 1269.520, 170.380],
  ["M9", 1279.760, 0.800],
  ["M9", 1279.760, 170.380],
  ["M9", 1290.000, 0.800],
  ["M9", 1290.000, 170.380],
  ["M9", 1300.240, 0.800],
  ["M9", 1300.240, 170.380],
  ["M9", 1310.480, 0.800],
  ["M9", 1310.480, 170.380],
  ["M9", 1320.720, 0.800],
  ["M9", 1320.720, 170.380],
  ["M9", 1330.960, 0.800],
  ["M9", 1330.960, 170.380],
  ["M9", 1341.200, 0.800],
  ["M9", 1341.200, 170.380],
  ["M9", 1351.440, 0.800],
  ["M9", 1351.440, 170.380],
  ["M9", 1361.680, 0.800],
  ["M9", 1361.680, 170.380],
  ["M9", 1371.920, 0.800],
  ["M9", 1371.920, 170.380],
  ["M9", 1382.160, 0.800],
  ["M9", 1382.160, 170.380],
  ["M9", 1392.400, 0.800],
  ["M9", 1392.400, 170.380],
  ["M9", 1402.640, 0.800],
  ["M9", 1402.640, 170.380],
  ["M9", 1412.880, 0.800],
  ["M9", 1412.880, 170.380],
  ["M9", 1423.120, 0.800],
  ["M9", 1423.120, 170.380],
  ["M9", 1433.360, 0.800],
  ["M9", 1433.360, 170.380],
  ["M9", 1443.600, 0.800],
  ["M9", 1443.600, 170.380],
  ["M9", 1453.840, 0.800],
  ["M9", 1453.840, 170.380],
  ["M9", 1464.080, 0.800],
  ["M9", 1464.080, 170.380],
  ["M9", 1474.320, 0.800],
  ["M9", 1474.320, 170.380],
  ["M9", 1484.560, 0.800],
  ["M9", 1484.560, 170.380],
  ["M9", 1494.800, 0.800],
  ["M9", 1494.800, 170.380],
  ["M9", 1505.040, 0.800],
  ["M9", 1505.040, 170.380],
  ["M9", 1515.280, 0.800],
  ["M9", 1515.280, 170.380],
  ["M9", 1525.520, 0.800],
  ["M9", 1525.520, 170.380],
  ["M9", 1535.760, 0.800],
  ["M9", 1535.760, 170.380],
  ["M9", 1546.000, 0.800],
  ["M9", 1546.000, 170.380],
  ["M9", 1556.240, 0.800],
  ["M9", 1556.240, 170.380],
  ["M9", 1566.480, 0.800],
  ["M9", 1566.480, 170.380],
  ["M9", 1576.720, 0.800],
  ["M9", 1576.720, 170.380],
  ["M9", 1586.960, 0.800],
  ["M9", 1586.960, 170.380],
  ["M9", 1597.200, 0.800],
  ["M9", 1597.200, 170.380],
  ["M9", 1607.440, 0.800],
  ["M9", 1607.440, 170.380],
  ["M9", 1617.680, 0.800],
  ["M9", 1617.680, 170.380],
  ["M9", 1627.920, 0.800],
  ["M9", 1627.920, 170.380],
  ["M9", 1638.160, 0.800],
  ["M9", 1638.160, 170.380],
  ["M9", 1648.400, 0.800],
  ["M9", 1648.400, 170.380],
  ["M9", 1658.640, 0.800],
  ["M9", 1658.640, 170.380],
  ["M9", 1668.880, 0.800],
  ["M9", 1668.880, 170.380],
  ["M9", 1679.120, 0.800],
  ["M9", 1679.120, 170.380],
  ["M9", 1689.360, 0.800],
  ["M9", 1689.360, 170.380],
  ["M9", 1699.600, 0.800],
  ["M9", 1699.600, 170.380],
  ["M9", 1709.840, 0.800],
  ["M9", 1709.840, 170.380],
  ["M9", 1720.080, 0.800],
  ["M9", 1720.080, 170.380],
  ["M9", 1730.320, 0.800],
  ["M9", 1730.320, 170.380],
  ["M9", 1740.560, 0.800],
  ["M9", 1740.560, 170.380],
  ["M9", 1750.800, 0.800],
  ["M9", 1750.800, 170.380],
  ["M9", 1761.040, 0.800],
  ["M9", 1761.040, 170.380],
  ["M9", 1771.280, 0.800],
  ["M9", 1771.280, 170.380],
  ["M9", 1781.520, 0.800],
  ["M9", 1781.520, 170.380],
  ["M9", 1791.760, 0.800],
  ["M9", 1791.760, 170.380],
  ["M9", 1802.000, 0.800],
  ["M9", 1802.000, 170.380],
  ["M9", 1812.240, 0.800],
  ["M9", 1812.240, 170.380],
  ["M9", 1822.480, 0.800],
  ["M9", 1822.480, 170.380],
  ["M9", 1832.720, 0.800],
  ["M9", 1832.720, 170.380],
  ["M9", 1842.960, 0.800],
  ["M9", 1842.960, 170.380],
  ["M9", 1853.200, 0.800],
  ["M9", 1853.200, 170.380],
  ["M9", 1863.440, 0.800],
  ["M9", 1863.440, 170.380],
  ["M9", 1873.680, 0.800],
  ["M9", 1873.680, 170.380],
  ["M9", 1883.920, 0.800],
  ["M9", 1883.920, 170.380],
  ["M9", 1894.160, 0.800],
  ["M9", 1894.160, 170.380],
  ["M9", 1904.400, 0.800],
  ["M9", 1904.400, 170.380],
  ["M9", 1914.640, 0.800],
  ["M9", 1914.640, 170.380],
  ["M9", 1924.880, 0.800],
  ["M9", 1924.880, 170.380],
  ["M9", 1935.120, 0.800],
  ["M9", 1935.120, 170.380],
  ["M9", 1945.360, 0.800],
  ["M9", 1945.360, 170.380],
  ["M9", 1955.600, 0.800],
  ["M9", 1955.600, 170.380],
  ["M9", 1965.840, 0.800],
  ["M9", 1965.840, 170.380],
  ["M9", 1976.080, 0.800],
  ["M9", 1976.080, 170.380],
  ["M9", 1986.320, 0.800],
  ["M9", 1986.320, 170.380],
  ["M9", 1996.560, 0.800],
  ["M9", 1996.560, 170.380],
  ["M9", 2006.800, 0.800],
  ["M9", 2006.800, 170.380],
  ["M9", 2017.040, 0.800],
  ["M9", 2017.040, 170.380],
  ["M9", 2027.280, 0.800],
  ["M9", 2027.280, 170.380],
  ["M9", 2037.520, 0.800],
  ["M9", 2037.520, 170.380],
  ["M9", 2047.760, 0.800],
  ["M9", 2047.760, 170.380],
]
