electrode,bit,x_um
0,0,66.720
0,1,69.120
0,2,71.520
0,3,73.920
0,4,76.320
0,5,78.720
0,6,81.120
0,7,83.520
0,8,85.920
0,9,88.320
0,10,90.720
0,11,93.120
1,0,95.520
1,1,97.920
1,2,100.320
1,3,102.720
1,4,105.120
1,5,107.520
1,6,109.920
1,7,112.320
1,8,114.720
1,9,117.120
1,10,119.520
1,11,121.920
2,0,124.320
2,1,126.720
2,2,129.120
2,3,131.520
2,4,133.920
2,5,136.320
2,6,138.720
2,7,141.120
2,8,143.520
2,9,145.920
2,10,148.320
2,11,150.720
3,0,153.120
3,1,155.520
3,2,157.920
3,3,160.320
3,4,162.720
3,5,165.120
3,6,167.520
3,7,169.920
3,8,172.320
3,9,174.720
3,10,177.120
3,11,179.520
4,0,181.920
4,1,184.320
4,2,186.720
4,3,189.120
4,4,191.520
4,5,193.920
4,6,196.320
4,7,198.720
4,8,201.120
4,9,203.520
4,10,205.920
4,11,208.320
5,0,210.720
5,1,213.120
5,2,215.520
5,3,217.920
5,4,220.320
5,5,222.720
5,6,225.120
5,7,227.520
5,8,229.920
5,9,232.320
5,10,234.720
5,11,237.120
6,0,239.520
6,1,241.920
6,2,244.320
6,3,246.720
6,4,249.120
6,5,251.520
6,6,253.920
6,7,256.320
6,8,258.720
6,9,261.120
6,10,263.520
6,11,265.920
7,0,268.320
7,1,270.720
7,2,273.120
7,3,275.520
7,4,277.920
7,5,280.320
7,6,282.720
7,7,285.120
7,8,287.520
7,9,289.920
7,10,292.320
7,11,294.720
8,0,297.120
8,1,299.520
8,2,301.920
8,3,304.320
8,4,306.720
8,5,309.120
8,6,311.520
8,7,313.920
8,8,316.320
8,9,318.720
8,10,321.120
8,11,323.520
9,0,325.920
9,1,328.320
9,2,330.720
9,3,333.120
9,4,335.520
9,5,337.920
9,6,340.320
9,7,342.720
9,8,345.120
9,9,347.520
9,10,349.920
9,11,352.320
10,0,354.720
10,1,357.120
10,2,359.520
10,3,361.920
10,4,364.320
10,5,366.720
10,6,369.120
10,7,371.520
10,8,373.920
10,9,376.320
10,10,378.720
10,11,381.120
11,0,383.520
11,1,385.920
11,2,388.320
11,3,390.720
11,4,393.120
11,5,395.520
11,6,397.920
11,7,400.320
11,8,402.720
11,9,405.120
11,10,407.520
11,11,409.920
12,0,412.320
12,1,414.720
12,2,417.120
12,3,419.520
12,4,421.920
12,5,424.320
12,6,426.720
12,7,429.120
12,8,431.520
12,9,433.920
12,10,436.320
12,11,438.720
13,0,441.120
13,1,443.520
13,2,445.920
13,3,448.320
13,4,450.720
13,5,453.120
13,6,455.520
13,7,457.920
13,8,460.320
13,9,462.720
13,10,465.120
13,11,467.520
14,0,469.920
14,1,472.320
14,2,474.720
14,3,477.120
14,4,479.520
14,5,481.920
14,6,484.320
14,7,486.720
14,8,489.120
14,9,491.520
14,10,493.920
14,11,496.320
15,0,498.720
15,1,501.120
15,2,503.520
15,3,505.920
15,4,508.320
15,5,510.720
15,6,513.120
15,7,515.520
15,8,517.920
15,9,520.320
15,10,522.720
15,11,525.120
16,0,527.520
16,1,529.920
16,2,532.320
16,3,534.720
16,4,537.120
16,5,539.520
16,6,541.920
16,7,544.320
16,8,546.720
16,9,549.120
16,10,551.520
16,11,553.920
17,0,556.320
17,1,558.720
17,2,561.120
17,3,563.520
17,4,565.920
17,5,568.320
17,6,570.720
17,7,573.120
17,8,575.520
17,9,577.920
17,10,580.320
17,11,582.720
18,0,585.120
18,1,587.520
18,2,589.920
18,3,592.320
18,4,594.720
18,5,597.120
18,6,599.520
18,7,601.920
18,8,604.320
18,9,606.720
18,10,609.120
18,11,611.520
19,0,613.920
19,1,616.320
19,2,618.720
19,3,621.120
19,4,623.520
19,5,625.920
19,6,628.320
19,7,630.720
19,8,633.120
19,9,635.520
19,10,637.920
19,11,640.320
20,0,642.720
20,1,645.120
20,2,647.520
20,3,649.920
20,4,652.320
20,5,654.720
20,6,657.120
20,7,659.520
20,8,661.920
20,9,664.320
20,10,666.720
20,11,669.120
21,0,671.520
21,1,673.920
21,2,676.320
21,3,678.720
21,4,681.120
21,5,683.520
21,6,685.920
21,7,688.320
21,8,690.720
21,9,693.120
21,10,695.520
21,11,697.920
22,0,700.320
22,1,702.720
22,2,705.120
22,3,707.520
22,4,709.920
22,5,712.320
22,6,714.720
22,7,717.120
22,8,719.520
22,9,721.920
22,10,724.320
22,11,726.720
23,0,729.120
23,1,731.520
23,2,733.920
23,3,736.320
23,4,738.720
23,5,741.120
23,6,743.520
23,7,745.920
23,8,748.320
23,9,750.720
23,10,753.120
23,11,755.520
24,0,757.920
24,1,760.320
24,2,762.720
24,3,765.120
24,4,767.520
24,5,769.920
24,6,772.320
24,7,774.720
24,8,777.120
24,9,779.520
24,10,781.920
24,11,784.320
25,0,786.720
25,1,789.120
25,2,791.520
25,3,793.920
25,4,796.320
25,5,798.720
25,6,801.120
25,7,803.520
25,8,805.920
25,9,808.320
25,10,810.720
25,11,813.120
26,0,815.520
26,1,817.920
26,2,820.320
26,3,822.720
26,4,825.120
26,5,827.520
26,6,829.920
26,7,832.320
26,8,834.720
26,9,837.120
26,10,839.520
26,11,841.920
27,0,844.320
27,1,846.720
27,2,849.120
27,3,851.520
27,4,853.920
27,5,856.320
27,6,858.720
27,7,861.120
27,8,863.520
27,9,865.920
27,10,868.320
27,11,870.720
28,0,873.120
28,1,875.520
28,2,877.920
28,3,880.320
28,4,882.720
28,5,885.120
28,6,887.520
28,7,889.920
28,8,892.320
28,9,894.720
28,10,897.120
28,11,899.520
29,0,901.920
29,1,904.320
29,2,906.720
29,3,909.120
29,4,911.520
29,5,913.920
29,6,916.320
29,7,918.720
29,8,921.120
29,9,923.520
29,10,925.920
29,11,928.320
30,0,930.720
30,1,933.120
30,2,935.520
30,3,937.920
30,4,940.320
30,5,942.720
30,6,945.120
30,7,947.520
30,8,949.920
30,9,952.320
30,10,954.720
30,11,957.120
31,0,959.520
31,1,961.920
31,2,964.320
31,3,966.720
31,4,969.120
31,5,971.520
31,6,973.920
31,7,976.320
31,8,978.720
31,9,981.120
31,10,983.520
31,11,985.920
32,0,1067.040
32,1,1069.440
32,2,1071.840
32,3,1074.240
32,4,1076.640
32,5,1079.040
32,6,1081.440
32,7,1083.840
32,8,1086.240
32,9,1088.640
32,10,1091.040
32,11,1093.440
33,0,1174.080
33,1,1176.480
33,2,1178.880
33,3,1181.280
33,4,1183.680
33,5,1186.080
33,6,1188.480
33,7,1190.880
33,8,1193.280
33,9,1195.680
33,10,1198.080
33,11,1200.480
34,0,1202.880
34,1,1205.280
34,2,1207.680
34,3,1210.080
34,4,1212.480
34,5,1214.880
34,6,1217.280
34,7,1219.680
34,8,1222.080
34,9,1224.480
34,10,1226.880
34,11,1229.280
35,0,1231.680
35,1,1234.080
35,2,1236.480
35,3,1238.880
35,4,1241.280
35,5,1243.680
35,6,1246.080
35,7,1248.480
35,8,1250.880
35,9,1253.280
35,10,1255.680
35,11,1258.080
36,0,1260.480
36,1,1262.880
36,2,1265.280
36,3,1267.680
36,4,1270.080
36,5,1272.480
36,6,1274.880
36,7,1277.280
36,8,1279.680
36,9,1282.080
36,10,1284.480
36,11,1286.880
37,0,1289.280
37,1,1291.680
37,2,1294.080
37,3,1296.480
37,4,1298.880
37,5,1301.280
37,6,1303.680
37,7,1306.080
37,8,1308.480
37,9,1310.880
37,10,1313.280
37,11,1315.680
38,0,1318.080
38,1,1320.480
38,2,1322.880
38,3,1325.280
38,4,1327.680
38,5,1330.080
38,6,1332.480
38,7,1334.880
38,8,1337.280
38,9,1339.680
38,10,1342.080
38,11,1344.480
39,0,1346.880
39,1,1349.280
39,2,1351.680
39,3,1354.080
39,4,1356.480
39,5,1358.880
39,6,1361.280
39,7,1363.680
39,8,1366.080
39,9,1368.480
39,10,1370.880
39,11,1373.280
40,0,1375.680
40,1,1378.080
40,2,1380.480
40,3,1382.880
40,4,1385.280
40,5,1387.680
40,6,1390.080
40,7,1392.480
40,8,1394.880
40,9,1397.280
40,10,1399.680
40,11,1402.080
41,0,1404.480
41,1,1406.880
41,2,1409.280
41,3,1411.680
41,4,1414.080
41,5,1416.480
41,6,1418.880
41,7,1421.280
41,8,1423.680
41,9,1426.080
41,10,1428.480
41,11,1430.880
42,0,1433.280
42,1,1435.680
42,2,1438.080
42,3,1440.480
42,4,1442.880
42,5,1445.280
42,6,1447.680
42,7,1450.080
42,8,1452.480
42,9,1454.880
42,10,1457.280
42,11,1459.680
43,0,1462.080
43,1,1464.480
43,2,1466.880
43,3,1469.280
43,4,1471.680
43,5,1474.080
43,6,1476.480
43,7,1478.880
43,8,1481.280
43,9,1483.680
43,10,1486.080
43,11,1488.480
44,0,1490.880
44,1,1493.280
44,2,1495.680
44,3,1498.080
44,4,1500.480
44,5,1502.880
44,6,1505.280
44,7,1507.680
44,8,1510.080
44,9,1512.480
44,10,1514.880
44,11,1517.280
45,0,1519.680
45,1,1522.080
45,2,1524.480
45,3,1526.880
45,4,1529.280
45,5,1531.680
45,6,1534.080
45,7,1536.480
45,8,1538.880
45,9,1541.280
45,10,1543.680
45,11,1546.080
46,0,1548.480
46,1,1550.880
46,2,1553.280
46,3,1555.680
46,4,1558.080
46,5,1560.480
46,6,1562.880
46,7,1565.280
46,8,1567.680
46,9,1570.080
46,10,1572.480
46,11,1574.880
47,0,1577.280
47,1,1579.680
47,2,1582.080
47,3,1584.480
47,4,1586.880
47,5,1589.280
47,6,1591.680
47,7,1594.080
47,8,1596.480
47,9,1598.880
47,10,1601.280
47,11,1603.680
48,0,1606.080
48,1,1608.480
48,2,1610.880
48,3,1613.280
48,4,1615.680
48,5,1618.080
48,6,1620.480
48,7,1622.880
48,8,1625.280
48,9,1627.680
48,10,1630.080
48,11,1632.480
49,0,1634.880
49,1,1637.280
49,2,1639.680
49,3,1642.080
49,4,1644.480
49,5,1646.880
49,6,1649.280
49,7,1651.680
49,8,1654.080
49,9,1656.480
49,10,1658.880
49,11,1661.280
50,0,1663.680
50,1,1666.080
50,2,1668.480
50,3,1670.880
50,4,1673.280
50,5,1675.680
50,6,1678.080
50,7,1680.480
50,8,1682.880
50,9,1685.280
50,10,1687.680
50,11,1690.080
51,0,1692.480
51,1,1694.880
51,2,1697.280
51,3,1699.680
51,4,1702.080
51,5,1704.480
51,6,1706.880
51,7,1709.280
51,8,1711.680
51,9,1714.080
51,10,1716.480
51,11,1718.880
52,0,1721.280
52,1,1723.680
52,2,1726.080
52,3,1728.480
52,4,1730.880
52,5,1733.280
52,6,1735.680
52,7,1738.080
52,8,1740.480
52,9,1742.880
52,10,1745.280
52,11,1747.680
53,0,1750.080
53,1,1752.480
53,2,1754.880
53,3,1757.280
53,4,1759.680
53,5,1762.080
53,6,1764.480
53,7,1766.880
53,8,1769.280
53,9,1771.680
53,10,1774.080
53,11,1776.480
54,0,1778.880
54,1,1781.280
54,2,1783.680
54,3,1786.080
54,4,1788.480
54,5,1790.880
54,6,1793.280
54,7,1795.680
54,8,1798.080
54,9,1800.480
54,10,1802.880
54,11,1805.280
55,0,1807.680
55,1,1810.080
55,2,1812.480
55,3,1814.880
55,4,1817.280
55,5,1819.680
55,6,1822.080
55,7,1824.480
55,8,1826.880
55,9,1829.280
55,10,1831.680
55,11,1834.080
56,0,1836.480
56,1,1838.880
56,2,1841.280
56,3,1843.680
56,4,1846.080
56,5,1848.480
56,6,1850.880
56,7,1853.280
56,8,1855.680
56,9,1858.080
56,10,1860.480
56,11,1862.880
57,0,1865.280
57,1,1867.680
57,2,1870.080
57,3,1872.480
57,4,1874.880
57,5,1877.280
57,6,1879.680
57,7,1882.080
57,8,1884.480
57,9,1886.880
57,10,1889.280
57,11,1891.680
58,0,1894.080
58,1,1896.480
58,2,1898.880
58,3,1901.280
58,4,1903.680
58,5,1906.080
58,6,1908.480
58,7,1910.880
58,8,1913.280
58,9,1915.680
58,10,1918.080
58,11,1920.480
59,0,1922.880
59,1,1925.280
59,2,1927.680
59,3,1930.080
59,4,1932.480
59,5,1934.880
59,6,1937.280
59,7,1939.680
59,8,1942.080
59,9,1944.480
59,10,1946.880
59,11,1949.280
60,0,1951.680
60,1,1954.080
60,2,1956.480
60,3,1958.880
60,4,1961.280
60,5,1963.680
60,6,1966.080
60,7,1968.480
60,8,1970.880
60,9,1973.280
60,10,1975.680
60,11,1978.080
61,0,1980.480
61,1,1982.880
61,2,1985.280
61,3,1987.680
61,4,1990.080
61,5,1992.480
61,6,1994.880
61,7,1997.280
61,8,1999.680
61,9,2002.080
61,10,2004.480
61,11,2006.880
62,0,2009.280
62,1,2011.680
62,2,2014.080
62,3,2016.480
62,4,2018.880
62,5,2021.280
62,6,2023.680
62,7,2026.080
62,8,2028.480
62,9,2030.880
62,10,2033.280
62,11,2035.680
63,0,2038.080
63,1,2040.480
63,2,2042.880
63,3,2045.280
63,4,2047.680
63,5,2050.080
63,6,2052.480
63,7,2054.880
63,8,2057.280
63,9,2059.680
63,10,2062.080
63,11,2064.480
64,0,2145.600
64,1,2148.000
64,2,2150.400
64,3,2152.800
64,4,2155.200
64,5,2157.600
64,6,2160.000
64,7,2162.400
64,8,2164.800
64,9,2167.200
64,10,2169.600
64,11,2172.000
65,0,2252.640
65,1,2255.040
65,2,2257.440
65,3,2259.840
65,4,2262.240
65,5,2264.640
65,6,2267.040
65,7,2269.440
65,8,2271.840
65,9,2274.240
65,10,2276.640
65,11,2279.040
66,0,2281.440
66,1,2283.840
66,2,2286.240
66,3,2288.640
66,4,2291.040
66,5,2293.440
66,6,2295.840
66,7,2298.240
66,8,2300.640
66,9,2303.040
66,10,2305.440
66,11,2307.840
67,0,2310.240
67,1,2312.640
67,2,2315.040
67,3,2317.440
67,4,2319.840
67,5,2322.240
67,6,2324.640
67,7,2327.040
67,8,2329.440
67,9,2331.840
67,10,2334.240
67,11,2336.640
68,0,2339.040
68,1,2341.440
68,2,2343.840
68,3,2346.240
68,4,2348.640
68,5,2351.040
68,6,2353.440
68,7,2355.840
68,8,2358.240
68,9,2360.640
68,10,2363.040
68,11,2365.440
69,0,2367.840
69,1,2370.240
69,2,2372.640
69,3,2375.040
69,4,2377.440
69,5,2379.840
69,6,2382.240
69,7,2384.640
69,8,2387.040
69,9,2389.440
69,10,2391.840
69,11,2394.240
70,0,2396.640
70,1,2399.040
70,2,2401.440
70,3,2403.840
70,4,2406.240
70,5,2408.640
70,6,2411.040
70,7,2413.440
70,8,2415.840
70,9,2418.240
70,10,2420.640
70,11,2423.040
71,0,2425.440
71,1,2427.840
71,2,2430.240
71,3,2432.640
71,4,2435.040
71,5,2437.440
71,6,2439.840
71,7,2442.240
71,8,2444.640
71,9,2447.040
71,10,2449.440
71,11,2451.840
72,0,2454.240
72,1,2456.640
72,2,2459.040
72,3,2461.440
72,4,2463.840
72,5,2466.240
72,6,2468.640
72,7,2471.040
72,8,2473.440
72,9,2475.840
72,10,2478.240
72,11,2480.640
73,0,2483.040
73,1,2485.440
73,2,2487.840
73,3,2490.240
73,4,2492.640
73,5,2495.040
73,6,2497.440
73,7,2499.840
73,8,2502.240
73,9,2504.640
73,10,2507.040
73,11,2509.440
74,0,2511.840
74,1,2514.240
74,2,2516.640
74,3,2519.040
74,4,2521.440
74,5,2523.840
74,6,2526.240
74,7,2528.640
74,8,2531.040
74,9,2533.440
74,10,2535.840
74,11,2538.240
75,0,2540.640
75,1,2543.040
75,2,2545.440
75,3,2547.840
75,4,2550.240
75,5,2552.640
75,6,2555.040
75,7,2557.440
75,8,2559.840
75,9,2562.240
75,10,2564.640
75,11,2567.040
76,0,2569.440
76,1,2571.840
76,2,2574.240
76,3,2576.640
76,4,2579.040
76,5,2581.440
76,6,2583.840
76,7,2586.240
76,8,2588.640
76,9,2591.040
76,10,2593.440
76,11,2595.840
77,0,2598.240
77,1,2600.640
77,2,2603.040
77,3,2605.440
77,4,2607.840
77,5,2610.240
77,6,2612.640
77,7,2615.040
77,8,2617.440
77,9,2619.840
77,10,2622.240
77,11,2624.640
78,0,2627.040
78,1,2629.440
78,2,2631.840
78,3,2634.240
78,4,2636.640
78,5,2639.040
78,6,2641.440
78,7,2643.840
78,8,2646.240
78,9,2648.640
78,10,2651.040
78,11,2653.440
79,0,2655.840
79,1,2658.240
79,2,2660.640
79,3,2663.040
79,4,2665.440
79,5,2667.840
79,6,2670.240
79,7,2672.640
79,8,2675.040
79,9,2677.440
79,10,2679.840
79,11,2682.240
80,0,2684.640
80,1,2687.040
80,2,2689.440
80,3,2691.840
80,4,2694.240
80,5,2696.640
80,6,2699.040
80,7,2701.440
80,8,2703.840
80,9,2706.240
80,10,2708.640
80,11,2711.040
81,0,2713.440
81,1,2715.840
81,2,2718.240
81,3,2720.640
81,4,2723.040
81,5,2725.440
81,6,2727.840
81,7,2730.240
81,8,2732.640
81,9,2735.040
81,10,2737.440
81,11,2739.840
82,0,2742.240
82,1,2744.640
82,2,2747.040
82,3,2749.440
82,4,2751.840
82,5,2754.240
82,6,2756.640
82,7,2759.040
82,8,2761.440
82,9,2763.840
82,10,2766.240
82,11,2768.640
83,0,2771.040
83,1,2773.440
83,2,2775.840
83,3,2778.240
83,4,2780.640
83,5,2783.040
83,6,2785.440
83,7,2787.840
83,8,2790.240
83,9,2792.640
83,10,2795.040
83,11,2797.440
84,0,2799.840
84,1,2802.240
84,2,2804.640
84,3,2807.040
84,4,2809.440
84,5,2811.840
84,6,2814.240
84,7,2816.640
84,8,2819.040
84,9,2821.440
84,10,2823.840
84,11,2826.240
85,0,2828.640
85,1,2831.040
85,2,2833.440
85,3,2835.840
85,4,2838.240
85,5,2840.640
85,6,2843.040
85,7,2845.440
85,8,2847.840
85,9,2850.240
85,10,2852.640
85,11,2855.040
86,0,2857.440
86,1,2859.840
86,2,2862.240
86,3,2864.640
86,4,2867.040
86,5,2869.440
86,6,2871.840
86,7,2874.240
86,8,2876.640
86,9,2879.040
86,10,2881.440
86,11,2883.840
87,0,2886.240
87,1,2888.640
87,2,2891.040
87,3,2893.440
87,4,2895.840
87,5,2898.240
87,6,2900.640
87,7,2903.040
87,8,2905.440
87,9,2907.840
87,10,2910.240
87,11,2912.640
88,0,2915.040
88,1,2917.440
88,2,2919.840
88,3,2922.240
88,4,2924.640
88,5,2927.040
88,6,2929.440
88,7,2931.840
88,8,2934.240
88,9,2936.640
88,10,2939.040
88,11,2941.440
89,0,2943.840
89,1,2946.240
89,2,2948.640
89,3,2951.040
89,4,2953.440
89,5,2955.840
89,6,2958.240
89,7,2960.640
89,8,2963.040
89,9,2965.440
89,10,2967.840
89,11,2970.240
90,0,2972.640
90,1,2975.040
90,2,2977.440
90,3,2979.840
90,4,2982.240
90,5,2984.640
90,6,2987.040
90,7,2989.440
90,8,2991.840
90,9,2994.240
90,10,2996.640
90,11,2999.040
91,0,3001.440
91,1,3003.840
91,2,3006.240
91,3,3008.640
91,4,3011.040
91,5,3013.440
91,6,3015.840
91,7,3018.240
91,8,3020.640
91,9,3023.040
91,10,3025.440
91,11,3027.840
92,0,3030.240
92,1,3032.640
92,2,3035.040
92,3,3037.440
92,4,3039.840
92,5,3042.240
92,6,3044.640
92,7,3047.040
92,8,3049.440
92,9,3051.840
92,10,3054.240
92,11,3056.640
93,0,3059.040
93,1,3061.440
93,2,3063.840
93,3,3066.240
93,4,3068.640
93,5,3071.040
93,6,3073.440
93,7,3075.840
93,8,3078.240
93,9,3080.640
93,10,3083.040
93,11,3085.440
94,0,3087.840
94,1,3090.240
94,2,3092.640
94,3,3095.040
94,4,3097.440
94,5,3099.840
94,6,3102.240
94,7,3104.640
94,8,3107.040
94,9,3109.440
94,10,3111.840
94,11,3114.240
95,0,3116.640
95,1,3119.040
95,2,3121.440
95,3,3123.840
95,4,3126.240
95,5,3128.640
95,6,3131.040
95,7,3133.440
95,8,3135.840
95,9,3138.240
95,10,3140.640
95,11,3143.040
96,0,3224.160
96,1,3226.560
96,2,3228.960
96,3,3231.360
96,4,3233.760
96,5,3236.160
96,6,3238.560
96,7,3240.960
96,8,3243.360
96,9,3245.760
96,10,3248.160
96,11,3250.560
97,0,3331.200
97,1,3333.600
97,2,3336.000
97,3,3338.400
97,4,3340.800
97,5,3343.200
97,6,3345.600
97,7,3348.000
97,8,3350.400
97,9,3352.800
97,10,3355.200
97,11,3357.600
98,0,3360.000
98,1,3362.400
98,2,3364.800
98,3,3367.200
98,4,3369.600
98,5,3372.000
98,6,3374.400
98,7,3376.800
98,8,3379.200
98,9,3381.600
98,10,3384.000
98,11,3386.400
99,0,3388.800
99,1,3391.200
99,2,3393.600
99,3,3396.000
99,4,3398.400
99,5,3400.800
99,6,3403.200
99,7,3405.600
99,8,3408.000
99,9,3410.400
99,10,3412.800
99,11,3415.200
100,0,3417.600
100,1,3420.000
100,2,3422.400
100,3,3424.800
100,4,3427.200
100,5,3429.600
100,6,3432.000
100,7,3434.400
100,8,3436.800
100,9,3439.200
100,10,3441.600
100,11,3444.000
101,0,3446.400
101,1,3448.800
101,2,3451.200
101,3,3453.600
101,4,3456.000
101,5,3458.400
101,6,3460.800
101,7,3463.200
101,8,3465.600
101,9,3468.000
101,10,3470.400
101,11,3472.800
102,0,3475.200
102,1,3477.600
102,2,3480.000
102,3,3482.400
102,4,3484.800
102,5,3487.200
102,6,3489.600
102,7,3492.000
102,8,3494.400
102,9,3496.800
102,10,3499.200
102,11,3501.600
103,0,3504.000
103,1,3506.400
103,2,3508.800
103,3,3511.200
103,4,3513.600
103,5,3516.000
103,6,3518.400
103,7,3520.800
103,8,3523.200
103,9,3525.600
103,10,3528.000
103,11,3530.400
104,0,3532.800
104,1,3535.200
104,2,3537.600
104,3,3540.000
104,4,3542.400
104,5,3544.800
104,6,3547.200
104,7,3549.600
104,8,3552.000
104,9,3554.400
104,10,3556.800
104,11,3559.200
105,0,3561.600
105,1,3564.000
105,2,3566.400
105,3,3568.800
105,4,3571.200
105,5,3573.600
105,6,3576.000
105,7,3578.400
105,8,3580.800
105,9,3583.200
105,10,3585.600
105,11,3588.000
106,0,3590.400
106,1,3592.800
106,2,3595.200
106,3,3597.600
106,4,3600.000
106,5,3602.400
106,6,3604.800
106,7,3607.200
106,8,3609.600
106,9,3612.000
106,10,3614.400
106,11,3616.800
107,0,3619.200
107,1,3621.600
107,2,3624.000
107,3,3626.400
107,4,3628.800
107,5,3631.200
107,6,3633.600
107,7,3636.000
107,8,3638.400
107,9,3640.800
107,10,3643.200
107,11,3645.600
108,0,3648.000
108,1,3650.400
108,2,3652.800
108,3,3655.200
108,4,3657.600
108,5,3660.000
108,6,3662.400
108,7,3664.800
108,8,3667.200
108,9,3669.600
108,10,3672.000
108,11,3674.400
109,0,3676.800
109,1,3679.200
109,2,3681.600
109,3,3684.000
109,4,3686.400
109,5,3688.800
109,6,3691.200
109,7,3693.600
109,8,3696.000
109,9,3698.400
109,10,3700.800
109,11,3703.200
110,0,3705.600
110,1,3708.000
110,2,3710.400
110,3,3712.800
110,4,3715.200
110,5,3717.600
110,6,3720.000
110,7,3722.400
110,8,3724.800
110,9,3727.200
110,10,3729.600
110,11,3732.000
111,0,3734.400
111,1,3736.800
111,2,3739.200
111,3,3741.600
111,4,3744.000
111,5,3746.400
111,6,3748.800
111,7,3751.200
111,8,3753.600
111,9,3756.000
111,10,3758.400
111,11,3760.800
112,0,3763.200
112,1,3765.600
112,2,3768.000
112,3,3770.400
112,4,3772.800
112,5,3775.200
112,6,3777.600
112,7,3780.000
112,8,3782.400
112,9,3784.800
112,10,3787.200
112,11,3789.600
113,0,3792.000
113,1,3794.400
113,2,3796.800
113,3,3799.200
113,4,3801.600
113,5,3804.000
113,6,3806.400
113,7,3808.800
113,8,3811.200
113,9,3813.600
113,10,3816.000
113,11,3818.400
114,0,3820.800
114,1,3823.200
114,2,3825.600
114,3,3828.000
114,4,3830.400
114,5,3832.800
114,6,3835.200
114,7,3837.600
114,8,3840.000
114,9,3842.400
114,10,3844.800
114,11,3847.200
115,0,3849.600
115,1,3852.000
115,2,3854.400
115,3,3856.800
115,4,3859.200
115,5,3861.600
115,6,3864.000
115,7,3866.400
115,8,3868.800
115,9,3871.200
115,10,3873.600
115,11,3876.000
116,0,3878.400
116,1,3880.800
116,2,3883.200
116,3,3885.600
116,4,3888.000
116,5,3890.400
116,6,3892.800
116,7,3895.200
116,8,3897.600
116,9,3900.000
116,10,3902.400
116,11,3904.800
117,0,3907.200
117,1,3909.600
117,2,3912.000
117,3,3914.400
117,4,3916.800
117,5,3919.200
117,6,3921.600
117,7,3924.000
117,8,3926.400
117,9,3928.800
117,10,3931.200
117,11,3933.600
118,0,3936.000
118,1,3938.400
118,2,3940.800
118,3,3943.200
118,4,3945.600
118,5,3948.000
118,6,3950.400
118,7,3952.800
118,8,3955.200
118,9,3957.600
118,10,3960.000
118,11,3962.400
119,0,3964.800
119,1,3967.200
119,2,3969.600
119,3,3972.000
119,4,3974.400
119,5,3976.800
119,6,3979.200
119,7,3981.600
119,8,3984.000
119,9,3986.400
119,10,3988.800
119,11,3991.200
120,0,3993.600
120,1,3996.000
120,2,3998.400
120,3,4000.800
120,4,4003.200
120,5,4005.600
120,6,4008.000
120,7,4010.400
120,8,4012.800
120,9,4015.200
120,10,4017.600
120,11,4020.000
121,0,4022.400
121,1,4024.800
121,2,4027.200
121,3,4029.600
121,4,4032.000
121,5,4034.400
121,6,4036.800
121,7,4039.200
121,8,4041.600
121,9,4044.000
121,10,4046.400
121,11,4048.800
122,0,4051.200
122,1,4053.600
122,2,4056.000
122,3,4058.400
122,4,4060.800
122,5,4063.200
122,6,4065.600
122,7,4068.000
122,8,4070.400
122,9,4072.800
122,10,4075.200
122,11,4077.600
123,0,4080.000
123,1,4082.400
123,2,4084.800
123,3,4087.200
123,4,4089.600
123,5,4092.000
123,6,4094.400
123,7,4096.800
123,8,4099.200
123,9,4101.600
123,10,4104.000
123,11,4106.400
124,0,4108.800
124,1,4111.200
124,2,4113.600
124,3,4116.000
124,4,4118.400
124,5,4120.800
124,6,4123.200
124,7,4125.600
124,8,4128.000
124,9,4130.400
124,10,4132.800
124,11,4135.200
125,0,4137.600
125,1,4140.000
125,2,4142.400
125,3,4144.800
125,4,4147.200
125,5,4149.600
125,6,4152.000
125,7,4154.400
125,8,4156.800
125,9,4159.200
125,10,4161.600
125,11,4164.000
126,0,4166.400
126,1,4168.800
126,2,4171.200
126,3,4173.600
126,4,4176.000
126,5,4178.400
126,6,4180.800
126,7,4183.200
126,8,4185.600
126,9,4188.000
126,10,4190.400
126,11,4192.800
127,0,4195.200
127,1,4197.600
127,2,4200.000
127,3,4202.400
127,4,4204.800
127,5,4207.200
127,6,4209.600
127,7,4212.000
127,8,4214.400
127,9,4216.800
127,10,4219.200
127,11,4221.600
128,0,4224.000
128,1,4226.400
128,2,4228.800
128,3,4231.200
128,4,4233.600
128,5,4236.000
128,6,4238.400
128,7,4240.800
128,8,4243.200
128,9,4245.600
128,10,4248.000
128,11,4250.400
