electrode,bit,x_um
0,0,76.320
0,1,78.720
0,2,81.120
0,3,83.520
0,4,85.920
0,5,88.320
0,6,90.720
0,7,93.120
0,8,95.520
0,9,97.920
0,10,100.320
0,11,102.720
1,0,105.120
1,1,107.520
1,2,109.920
1,3,112.320
1,4,114.720
1,5,117.120
1,6,119.520
1,7,121.920
1,8,124.320
1,9,126.720
1,10,129.120
1,11,131.520
2,0,133.920
2,1,136.320
2,2,138.720
2,3,141.120
2,4,143.520
2,5,145.920
2,6,148.320
2,7,150.720
2,8,153.120
2,9,155.520
2,10,157.920
2,11,160.320
3,0,162.720
3,1,165.120
3,2,167.520
3,3,169.920
3,4,172.320
3,5,174.720
3,6,177.120
3,7,179.520
3,8,181.920
3,9,184.320
3,10,186.720
3,11,189.120
4,0,191.520
4,1,193.920
4,2,196.320
4,3,198.720
4,4,201.120
4,5,203.520
4,6,205.920
4,7,208.320
4,8,210.720
4,9,213.120
4,10,215.520
4,11,217.920
5,0,220.320
5,1,222.720
5,2,225.120
5,3,227.520
5,4,229.920
5,5,232.320
5,6,234.720
5,7,237.120
5,8,239.520
5,9,241.920
5,10,244.320
5,11,246.720
6,0,249.120
6,1,251.520
6,2,253.920
6,3,256.320
6,4,258.720
6,5,261.120
6,6,263.520
6,7,265.920
6,8,268.320
6,9,270.720
6,10,273.120
6,11,275.520
7,0,277.920
7,1,280.320
7,2,282.720
7,3,285.120
7,4,287.520
7,5,289.920
7,6,292.320
7,7,294.720
7,8,297.120
7,9,299.520
7,10,301.920
7,11,304.320
8,0,306.720
8,1,309.120
8,2,311.520
8,3,313.920
8,4,316.320
8,5,318.720
8,6,321.120
8,7,323.520
8,8,325.920
8,9,328.320
8,10,330.720
8,11,333.120
9,0,335.520
9,1,337.920
9,2,340.320
9,3,342.720
9,4,345.120
9,5,347.520
9,6,349.920
9,7,352.320
9,8,354.720
9,9,357.120
9,10,359.520
9,11,361.920
10,0,364.320
10,1,366.720
10,2,369.120
10,3,371.520
10,4,373.920
10,5,376.320
10,6,378.720
10,7,381.120
10,8,383.520
10,9,385.920
10,10,388.320
10,11,390.720
11,0,393.120
11,1,395.520
11,2,397.920
11,3,400.320
11,4,402.720
11,5,405.120
11,6,407.520
11,7,409.920
11,8,412.320
11,9,414.720
11,10,417.120
11,11,419.520
12,0,421.920
12,1,424.320
12,2,426.720
12,3,429.120
12,4,431.520
12,5,433.920
12,6,436.320
12,7,438.720
12,8,441.120
12,9,443.520
12,10,445.920
12,11,448.320
13,0,450.720
13,1,453.120
13,2,455.520
13,3,457.920
13,4,460.320
13,5,462.720
13,6,465.120
13,7,467.520
13,8,469.920
13,9,472.320
13,10,474.720
13,11,477.120
14,0,479.520
14,1,481.920
14,2,484.320
14,3,486.720
14,4,489.120
14,5,491.520
14,6,493.920
14,7,496.320
14,8,498.720
14,9,501.120
14,10,503.520
14,11,505.920
15,0,508.320
15,1,510.720
15,2,513.120
15,3,515.520
15,4,517.920
15,5,520.320
15,6,522.720
15,7,525.120
15,8,527.520
15,9,529.920
15,10,532.320
15,11,534.720
16,0,537.120
16,1,539.520
16,2,541.920
16,3,544.320
16,4,546.720
16,5,549.120
16,6,551.520
16,7,553.920
16,8,556.320
16,9,558.720
16,10,561.120
16,11,563.520
17,0,565.920
17,1,568.320
17,2,570.720
17,3,573.120
17,4,575.520
17,5,577.920
17,6,580.320
17,7,582.720
17,8,585.120
17,9,587.520
17,10,589.920
17,11,592.320
18,0,594.720
18,1,597.120
18,2,599.520
18,3,601.920
18,4,604.320
18,5,606.720
18,6,609.120
18,7,611.520
18,8,613.920
18,9,616.320
18,10,618.720
18,11,621.120
19,0,623.520
19,1,625.920
19,2,628.320
19,3,630.720
19,4,633.120
19,5,635.520
19,6,637.920
19,7,640.320
19,8,642.720
19,9,645.120
19,10,647.520
19,11,649.920
20,0,652.320
20,1,654.720
20,2,657.120
20,3,659.520
20,4,661.920
20,5,664.320
20,6,666.720
20,7,669.120
20,8,671.520
20,9,673.920
20,10,676.320
20,11,678.720
21,0,681.120
21,1,683.520
21,2,685.920
21,3,688.320
21,4,690.720
21,5,693.120
21,6,695.520
21,7,697.920
21,8,700.320
21,9,702.720
21,10,705.120
21,11,707.520
22,0,709.920
22,1,712.320
22,2,714.720
22,3,717.120
22,4,719.520
22,5,721.920
22,6,724.320
22,7,726.720
22,8,729.120
22,9,731.520
22,10,733.920
22,11,736.320
23,0,738.720
23,1,741.120
23,2,743.520
23,3,745.920
23,4,748.320
23,5,750.720
23,6,753.120
23,7,755.520
23,8,757.920
23,9,760.320
23,10,762.720
23,11,765.120
24,0,767.520
24,1,769.920
24,2,772.320
24,3,774.720
24,4,777.120
24,5,779.520
24,6,781.920
24,7,784.320
24,8,786.720
24,9,789.120
24,10,791.520
24,11,793.920
25,0,796.320
25,1,798.720
25,2,801.120
25,3,803.520
25,4,805.920
25,5,808.320
25,6,810.720
25,7,813.120
25,8,815.520
25,9,817.920
25,10,820.320
25,11,822.720
26,0,825.120
26,1,827.520
26,2,829.920
26,3,832.320
26,4,834.720
26,5,837.120
26,6,839.520
26,7,841.920
26,8,844.320
26,9,846.720
26,10,849.120
26,11,851.520
27,0,853.920
27,1,856.320
27,2,858.720
27,3,861.120
27,4,863.520
27,5,865.920
27,6,868.320
27,7,870.720
27,8,873.120
27,9,875.520
27,10,877.920
27,11,880.320
28,0,882.720
28,1,885.120
28,2,887.520
28,3,889.920
28,4,892.320
28,5,894.720
28,6,897.120
28,7,899.520
28,8,901.920
28,9,904.320
28,10,906.720
28,11,909.120
29,0,911.520
29,1,913.920
29,2,916.320
29,3,918.720
29,4,921.120
29,5,923.520
29,6,925.920
29,7,928.320
29,8,930.720
29,9,933.120
29,10,935.520
29,11,937.920
30,0,940.320
30,1,942.720
30,2,945.120
30,3,947.520
30,4,949.920
30,5,952.320
30,6,954.720
30,7,957.120
30,8,959.520
30,9,961.920
30,10,964.320
30,11,966.720
31,0,969.120
31,1,971.520
31,2,973.920
31,3,976.320
31,4,978.720
31,5,981.120
31,6,983.520
31,7,985.920
31,8,988.320
31,9,990.720
31,10,993.120
31,11,995.520
32,0,1086.720
32,1,1089.120
32,2,1091.520
32,3,1093.920
32,4,1096.320
32,5,1098.720
32,6,1101.120
32,7,1103.520
32,8,1105.920
32,9,1108.320
32,10,1110.720
32,11,1113.120
33,0,1204.320
33,1,1206.720
33,2,1209.120
33,3,1211.520
33,4,1213.920
33,5,1216.320
33,6,1218.720
33,7,1221.120
33,8,1223.520
33,9,1225.920
33,10,1228.320
33,11,1230.720
34,0,1233.120
34,1,1235.520
34,2,1237.920
34,3,1240.320
34,4,1242.720
34,5,1245.120
34,6,1247.520
34,7,1249.920
34,8,1252.320
34,9,1254.720
34,10,1257.120
34,11,1259.520
35,0,1261.920
35,1,1264.320
35,2,1266.720
35,3,1269.120
35,4,1271.520
35,5,1273.920
35,6,1276.320
35,7,1278.720
35,8,1281.120
35,9,1283.520
35,10,1285.920
35,11,1288.320
36,0,1290.720
36,1,1293.120
36,2,1295.520
36,3,1297.920
36,4,1300.320
36,5,1302.720
36,6,1305.120
36,7,1307.520
36,8,1309.920
36,9,1312.320
36,10,1314.720
36,11,1317.120
37,0,1319.520
37,1,1321.920
37,2,1324.320
37,3,1326.720
37,4,1329.120
37,5,1331.520
37,6,1333.920
37,7,1336.320
37,8,1338.720
37,9,1341.120
37,10,1343.520
37,11,1345.920
38,0,1348.320
38,1,1350.720
38,2,1353.120
38,3,1355.520
38,4,1357.920
38,5,1360.320
38,6,1362.720
38,7,1365.120
38,8,1367.520
38,9,1369.920
38,10,1372.320
38,11,1374.720
39,0,1377.120
39,1,1379.520
39,2,1381.920
39,3,1384.320
39,4,1386.720
39,5,1389.120
39,6,1391.520
39,7,1393.920
39,8,1396.320
39,9,1398.720
39,10,1401.120
39,11,1403.520
40,0,1405.920
40,1,1408.320
40,2,1410.720
40,3,1413.120
40,4,1415.520
40,5,1417.920
40,6,1420.320
40,7,1422.720
40,8,1425.120
40,9,1427.520
40,10,1429.920
40,11,1432.320
41,0,1434.720
41,1,1437.120
41,2,1439.520
41,3,1441.920
41,4,1444.320
41,5,1446.720
41,6,1449.120
41,7,1451.520
41,8,1453.920
41,9,1456.320
41,10,1458.720
41,11,1461.120
42,0,1463.520
42,1,1465.920
42,2,1468.320
42,3,1470.720
42,4,1473.120
42,5,1475.520
42,6,1477.920
42,7,1480.320
42,8,1482.720
42,9,1485.120
42,10,1487.520
42,11,1489.920
43,0,1492.320
43,1,1494.720
43,2,1497.120
43,3,1499.520
43,4,1501.920
43,5,1504.320
43,6,1506.720
43,7,1509.120
43,8,1511.520
43,9,1513.920
43,10,1516.320
43,11,1518.720
44,0,1521.120
44,1,1523.520
44,2,1525.920
44,3,1528.320
44,4,1530.720
44,5,1533.120
44,6,1535.520
44,7,1537.920
44,8,1540.320
44,9,1542.720
44,10,1545.120
44,11,1547.520
45,0,1549.920
45,1,1552.320
45,2,1554.720
45,3,1557.120
45,4,1559.520
45,5,1561.920
45,6,1564.320
45,7,1566.720
45,8,1569.120
45,9,1571.520
45,10,1573.920
45,11,1576.320
46,0,1578.720
46,1,1581.120
46,2,1583.520
46,3,1585.920
46,4,1588.320
46,5,1590.720
46,6,1593.120
46,7,1595.520
46,8,1597.920
46,9,1600.320
46,10,1602.720
46,11,1605.120
47,0,1607.520
47,1,1609.920
47,2,1612.320
47,3,1614.720
47,4,1617.120
47,5,1619.520
47,6,1621.920
47,7,1624.320
47,8,1626.720
47,9,1629.120
47,10,1631.520
47,11,1633.920
48,0,1636.320
48,1,1638.720
48,2,1641.120
48,3,1643.520
48,4,1645.920
48,5,1648.320
48,6,1650.720
48,7,1653.120
48,8,1655.520
48,9,1657.920
48,10,1660.320
48,11,1662.720
49,0,1665.120
49,1,1667.520
49,2,1669.920
49,3,1672.320
49,4,1674.720
49,5,1677.120
49,6,1679.520
49,7,1681.920
49,8,1684.320
49,9,1686.720
49,10,1689.120
49,11,1691.520
50,0,1693.920
50,1,1696.320
50,2,1698.720
50,3,1701.120
50,4,1703.520
50,5,1705.920
50,6,1708.320
50,7,1710.720
50,8,1713.120
50,9,1715.520
50,10,1717.920
50,11,1720.320
51,0,1722.720
51,1,1725.120
51,2,1727.520
51,3,1729.920
51,4,1732.320
51,5,1734.720
51,6,1737.120
51,7,1739.520
51,8,1741.920
51,9,1744.320
51,10,1746.720
51,11,1749.120
52,0,1751.520
52,1,1753.920
52,2,1756.320
52,3,1758.720
52,4,1761.120
52,5,1763.520
52,6,1765.920
52,7,1768.320
52,8,1770.720
52,9,1773.120
52,10,1775.520
52,11,1777.920
53,0,1780.320
53,1,1782.720
53,2,1785.120
53,3,1787.520
53,4,1789.920
53,5,1792.320
53,6,1794.720
53,7,1797.120
53,8,1799.520
53,9,1801.920
53,10,1804.320
53,11,1806.720
54,0,1809.120
54,1,1811.520
54,2,1813.920
54,3,1816.320
54,4,1818.720
54,5,1821.120
54,6,1823.520
54,7,1825.920
54,8,1828.320
54,9,1830.720
54,10,1833.120
54,11,1835.520
55,0,1837.920
55,1,1840.320
55,2,1842.720
55,3,1845.120
55,4,1847.520
55,5,1849.920
55,6,1852.320
55,7,1854.720
55,8,1857.120
55,9,1859.520
55,10,1861.920
55,11,1864.320
56,0,1866.720
56,1,1869.120
56,2,1871.520
56,3,1873.920
56,4,1876.320
56,5,1878.720
56,6,1881.120
56,7,1883.520
56,8,1885.920
56,9,1888.320
56,10,1890.720
56,11,1893.120
57,0,1895.520
57,1,1897.920
57,2,1900.320
57,3,1902.720
57,4,1905.120
57,5,1907.520
57,6,1909.920
57,7,1912.320
57,8,1914.720
57,9,1917.120
57,10,1919.520
57,11,1921.920
58,0,1924.320
58,1,1926.720
58,2,1929.120
58,3,1931.520
58,4,1933.920
58,5,1936.320
58,6,1938.720
58,7,1941.120
58,8,1943.520
58,9,1945.920
58,10,1948.320
58,11,1950.720
59,0,1953.120
59,1,1955.520
59,2,1957.920
59,3,1960.320
59,4,1962.720
59,5,1965.120
59,6,1967.520
59,7,1969.920
59,8,1972.320
59,9,1974.720
59,10,1977.120
59,11,1979.520
60,0,1981.920
60,1,1984.320
60,2,1986.720
60,3,1989.120
60,4,1991.520
60,5,1993.920
60,6,1996.320
60,7,1998.720
60,8,2001.120
60,9,2003.520
60,10,2005.920
60,11,2008.320
61,0,2010.720
61,1,2013.120
61,2,2015.520
61,3,2017.920
61,4,2020.320
61,5,2022.720
61,6,2025.120
61,7,2027.520
61,8,2029.920
61,9,2032.320
61,10,2034.720
61,11,2037.120
62,0,2039.520
62,1,2041.920
62,2,2044.320
62,3,2046.720
62,4,2049.120
62,5,2051.520
62,6,2053.920
62,7,2056.320
62,8,2058.720
62,9,2061.120
62,10,2063.520
62,11,2065.920
63,0,2068.320
63,1,2070.720
63,2,2073.120
63,3,2075.520
63,4,2077.920
63,5,2080.320
63,6,2082.720
63,7,2085.120
63,8,2087.520
63,9,2089.920
63,10,2092.320
63,11,2094.720
64,0,2185.920
64,1,2188.320
64,2,2190.720
64,3,2193.120
64,4,2195.520
64,5,2197.920
64,6,2200.320
64,7,2202.720
64,8,2205.120
64,9,2207.520
64,10,2209.920
64,11,2212.320
65,0,2303.520
65,1,2305.920
65,2,2308.320
65,3,2310.720
65,4,2313.120
65,5,2315.520
65,6,2317.920
65,7,2320.320
65,8,2322.720
65,9,2325.120
65,10,2327.520
65,11,2329.920
66,0,2332.320
66,1,2334.720
66,2,2337.120
66,3,2339.520
66,4,2341.920
66,5,2344.320
66,6,2346.720
66,7,2349.120
66,8,2351.520
66,9,2353.920
66,10,2356.320
66,11,2358.720
67,0,2361.120
67,1,2363.520
67,2,2365.920
67,3,2368.320
67,4,2370.720
67,5,2373.120
67,6,2375.520
67,7,2377.920
67,8,2380.320
67,9,2382.720
67,10,2385.120
67,11,2387.520
68,0,2389.920
68,1,2392.320
68,2,2394.720
68,3,2397.120
68,4,2399.520
68,5,2401.920
68,6,2404.320
68,7,2406.720
68,8,2409.120
68,9,2411.520
68,10,2413.920
68,11,2416.320
69,0,2418.720
69,1,2421.120
69,2,2423.520
69,3,2425.920
69,4,2428.320
69,5,2430.720
69,6,2433.120
69,7,2435.520
69,8,2437.920
69,9,2440.320
69,10,2442.720
69,11,2445.120
70,0,2447.520
70,1,2449.920
70,2,2452.320
70,3,2454.720
70,4,2457.120
70,5,2459.520
70,6,2461.920
70,7,2464.320
70,8,2466.720
70,9,2469.120
70,10,2471.520
70,11,2473.920
71,0,2476.320
71,1,2478.720
71,2,2481.120
71,3,2483.520
71,4,2485.920
71,5,2488.320
71,6,2490.720
71,7,2493.120
71,8,2495.520
71,9,2497.920
71,10,2500.320
71,11,2502.720
72,0,2505.120
72,1,2507.520
72,2,2509.920
72,3,2512.320
72,4,2514.720
72,5,2517.120
72,6,2519.520
72,7,2521.920
72,8,2524.320
72,9,2526.720
72,10,2529.120
72,11,2531.520
73,0,2533.920
73,1,2536.320
73,2,2538.720
73,3,2541.120
73,4,2543.520
73,5,2545.920
73,6,2548.320
73,7,2550.720
73,8,2553.120
73,9,2555.520
73,10,2557.920
73,11,2560.320
74,0,2562.720
74,1,2565.120
74,2,2567.520
74,3,2569.920
74,4,2572.320
74,5,2574.720
74,6,2577.120
74,7,2579.520
74,8,2581.920
74,9,2584.320
74,10,2586.720
74,11,2589.120
75,0,2591.520
75,1,2593.920
75,2,2596.320
75,3,2598.720
75,4,2601.120
75,5,2603.520
75,6,2605.920
75,7,2608.320
75,8,2610.720
75,9,2613.120
75,10,2615.520
75,11,2617.920
76,0,2620.320
76,1,2622.720
76,2,2625.120
76,3,2627.520
76,4,2629.920
76,5,2632.320
76,6,2634.720
76,7,2637.120
76,8,2639.520
76,9,2641.920
76,10,2644.320
76,11,2646.720
77,0,2649.120
77,1,2651.520
77,2,2653.920
77,3,2656.320
77,4,2658.720
77,5,2661.120
77,6,2663.520
77,7,2665.920
77,8,2668.320
77,9,2670.720
77,10,2673.120
77,11,2675.520
78,0,2677.920
78,1,2680.320
78,2,2682.720
78,3,2685.120
78,4,2687.520
78,5,2689.920
78,6,2692.320
78,7,2694.720
78,8,2697.120
78,9,2699.520
78,10,2701.920
78,11,2704.320
79,0,2706.720
79,1,2709.120
79,2,2711.520
79,3,2713.920
79,4,2716.320
79,5,2718.720
79,6,2721.120
79,7,2723.520
79,8,2725.920
79,9,2728.320
79,10,2730.720
79,11,2733.120
80,0,2735.520
80,1,2737.920
80,2,2740.320
80,3,2742.720
80,4,2745.120
80,5,2747.520
80,6,2749.920
80,7,2752.320
80,8,2754.720
80,9,2757.120
80,10,2759.520
80,11,2761.920
81,0,2764.320
81,1,2766.720
81,2,2769.120
81,3,2771.520
81,4,2773.920
81,5,2776.320
81,6,2778.720
81,7,2781.120
81,8,2783.520
81,9,2785.920
81,10,2788.320
81,11,2790.720
82,0,2793.120
82,1,2795.520
82,2,2797.920
82,3,2800.320
82,4,2802.720
82,5,2805.120
82,6,2807.520
82,7,2809.920
82,8,2812.320
82,9,2814.720
82,10,2817.120
82,11,2819.520
83,0,2821.920
83,1,2824.320
83,2,2826.720
83,3,2829.120
83,4,2831.520
83,5,2833.920
83,6,2836.320
83,7,2838.720
83,8,2841.120
83,9,2843.520
83,10,2845.920
83,11,2848.320
84,0,2850.720
84,1,2853.120
84,2,2855.520
84,3,2857.920
84,4,2860.320
84,5,2862.720
84,6,2865.120
84,7,2867.520
84,8,2869.920
84,9,2872.320
84,10,2874.720
84,11,2877.120
85,0,2879.520
85,1,2881.920
85,2,2884.320
85,3,2886.720
85,4,2889.120
85,5,2891.520
85,6,2893.920
85,7,2896.320
85,8,2898.720
85,9,2901.120
85,10,2903.520
85,11,2905.920
86,0,2908.320
86,1,2910.720
86,2,2913.120
86,3,2915.520
86,4,2917.920
86,5,2920.320
86,6,2922.720
86,7,2925.120
86,8,2927.520
86,9,2929.920
86,10,2932.320
86,11,2934.720
87,0,2937.120
87,1,2939.520
87,2,2941.920
87,3,2944.320
87,4,2946.720
87,5,2949.120
87,6,2951.520
87,7,2953.920
87,8,2956.320
87,9,2958.720
87,10,2961.120
87,11,2963.520
88,0,2965.920
88,1,2968.320
88,2,2970.720
88,3,2973.120
88,4,2975.520
88,5,2977.920
88,6,2980.320
88,7,2982.720
88,8,2985.120
88,9,2987.520
88,10,2989.920
88,11,2992.320
89,0,2994.720
89,1,2997.120
89,2,2999.520
89,3,3001.920
89,4,3004.320
89,5,3006.720
89,6,3009.120
89,7,3011.520
89,8,3013.920
89,9,3016.320
89,10,3018.720
89,11,3021.120
90,0,3023.520
90,1,3025.920
90,2,3028.320
90,3,3030.720
90,4,3033.120
90,5,3035.520
90,6,3037.920
90,7,3040.320
90,8,3042.720
90,9,3045.120
90,10,3047.520
90,11,3049.920
91,0,3052.320
91,1,3054.720
91,2,3057.120
91,3,3059.520
91,4,3061.920
91,5,3064.320
91,6,3066.720
91,7,3069.120
91,8,3071.520
91,9,3073.920
91,10,3076.320
91,11,3078.720
92,0,3081.120
92,1,3083.520
92,2,3085.920
92,3,3088.320
92,4,3090.720
92,5,3093.120
92,6,3095.520
92,7,3097.920
92,8,3100.320
92,9,3102.720
92,10,3105.120
92,11,3107.520
93,0,3109.920
93,1,3112.320
93,2,3114.720
93,3,3117.120
93,4,3119.520
93,5,3121.920
93,6,3124.320
93,7,3126.720
93,8,3129.120
93,9,3131.520
93,10,3133.920
93,11,3136.320
94,0,3138.720
94,1,3141.120
94,2,3143.520
94,3,3145.920
94,4,3148.320
94,5,3150.720
94,6,3153.120
94,7,3155.520
94,8,3157.920
94,9,3160.320
94,10,3162.720
94,11,3165.120
95,0,3167.520
95,1,3169.920
95,2,3172.320
95,3,3174.720
95,4,3177.120
95,5,3179.520
95,6,3181.920
95,7,3184.320
95,8,3186.720
95,9,3189.120
95,10,3191.520
95,11,3193.920
96,0,3285.120
96,1,3287.520
96,2,3289.920
96,3,3292.320
96,4,3294.720
96,5,3297.120
96,6,3299.520
96,7,3301.920
96,8,3304.320
96,9,3306.720
96,10,3309.120
96,11,3311.520
97,0,3402.720
97,1,3405.120
97,2,3407.520
97,3,3409.920
97,4,3412.320
97,5,3414.720
97,6,3417.120
97,7,3419.520
97,8,3421.920
97,9,3424.320
97,10,3426.720
97,11,3429.120
98,0,3431.520
98,1,3433.920
98,2,3436.320
98,3,3438.720
98,4,3441.120
98,5,3443.520
98,6,3445.920
98,7,3448.320
98,8,3450.720
98,9,3453.120
98,10,3455.520
98,11,3457.920
99,0,3460.320
99,1,3462.720
99,2,3465.120
99,3,3467.520
99,4,3469.920
99,5,3472.320
99,6,3474.720
99,7,3477.120
99,8,3479.520
99,9,3481.920
99,10,3484.320
99,11,3486.720
100,0,3489.120
100,1,3491.520
100,2,3493.920
100,3,3496.320
100,4,3498.720
100,5,3501.120
100,6,3503.520
100,7,3505.920
100,8,3508.320
100,9,3510.720
100,10,3513.120
100,11,3515.520
101,0,3517.920
101,1,3520.320
101,2,3522.720
101,3,3525.120
101,4,3527.520
101,5,3529.920
101,6,3532.320
101,7,3534.720
101,8,3537.120
101,9,3539.520
101,10,3541.920
101,11,3544.320
102,0,3546.720
102,1,3549.120
102,2,3551.520
102,3,3553.920
102,4,3556.320
102,5,3558.720
102,6,3561.120
102,7,3563.520
102,8,3565.920
102,9,3568.320
102,10,3570.720
102,11,3573.120
103,0,3575.520
103,1,3577.920
103,2,3580.320
103,3,3582.720
103,4,3585.120
103,5,3587.520
103,6,3589.920
103,7,3592.320
103,8,3594.720
103,9,3597.120
103,10,3599.520
103,11,3601.920
104,0,3604.320
104,1,3606.720
104,2,3609.120
104,3,3611.520
104,4,3613.920
104,5,3616.320
104,6,3618.720
104,7,3621.120
104,8,3623.520
104,9,3625.920
104,10,3628.320
104,11,3630.720
105,0,3633.120
105,1,3635.520
105,2,3637.920
105,3,3640.320
105,4,3642.720
105,5,3645.120
105,6,3647.520
105,7,3649.920
105,8,3652.320
105,9,3654.720
105,10,3657.120
105,11,3659.520
106,0,3661.920
106,1,3664.320
106,2,3666.720
106,3,3669.120
106,4,3671.520
106,5,3673.920
106,6,3676.320
106,7,3678.720
106,8,3681.120
106,9,3683.520
106,10,3685.920
106,11,3688.320
107,0,3690.720
107,1,3693.120
107,2,3695.520
107,3,3697.920
107,4,3700.320
107,5,3702.720
107,6,3705.120
107,7,3707.520
107,8,3709.920
107,9,3712.320
107,10,3714.720
107,11,3717.120
108,0,3719.520
108,1,3721.920
108,2,3724.320
108,3,3726.720
108,4,3729.120
108,5,3731.520
108,6,3733.920
108,7,3736.320
108,8,3738.720
108,9,3741.120
108,10,3743.520
108,11,3745.920
109,0,3748.320
109,1,3750.720
109,2,3753.120
109,3,3755.520
109,4,3757.920
109,5,3760.320
109,6,3762.720
109,7,3765.120
109,8,3767.520
109,9,3769.920
109,10,3772.320
109,11,3774.720
110,0,3777.120
110,1,3779.520
110,2,3781.920
110,3,3784.320
110,4,3786.720
110,5,3789.120
110,6,3791.520
110,7,3793.920
110,8,3796.320
110,9,3798.720
110,10,3801.120
110,11,3803.520
111,0,3805.920
111,1,3808.320
111,2,3810.720
111,3,3813.120
111,4,3815.520
111,5,3817.920
111,6,3820.320
111,7,3822.720
111,8,3825.120
111,9,3827.520
111,10,3829.920
111,11,3832.320
112,0,3834.720
112,1,3837.120
112,2,3839.520
112,3,3841.920
112,4,3844.320
112,5,3846.720
112,6,3849.120
112,7,3851.520
112,8,3853.920
112,9,3856.320
112,10,3858.720
112,11,3861.120
113,0,3863.520
113,1,3865.920
113,2,3868.320
113,3,3870.720
113,4,3873.120
113,5,3875.520
113,6,3877.920
113,7,3880.320
113,8,3882.720
113,9,3885.120
113,10,3887.520
113,11,3889.920
114,0,3892.320
114,1,3894.720
114,2,3897.120
114,3,3899.520
114,4,3901.920
114,5,3904.320
114,6,3906.720
114,7,3909.120
114,8,3911.520
114,9,3913.920
114,10,3916.320
114,11,3918.720
115,0,3921.120
115,1,3923.520
115,2,3925.920
115,3,3928.320
115,4,3930.720
115,5,3933.120
115,6,3935.520
115,7,3937.920
115,8,3940.320
115,9,3942.720
115,10,3945.120
115,11,3947.520
116,0,3949.920
116,1,3952.320
116,2,3954.720
116,3,3957.120
116,4,3959.520
116,5,3961.920
116,6,3964.320
116,7,3966.720
116,8,3969.120
116,9,3971.520
116,10,3973.920
116,11,3976.320
117,0,3978.720
117,1,3981.120
117,2,3983.520
117,3,3985.920
117,4,3988.320
117,5,3990.720
117,6,3993.120
117,7,3995.520
117,8,3997.920
117,9,4000.320
117,10,4002.720
117,11,4005.120
118,0,4007.520
118,1,4009.920
118,2,4012.320
118,3,4014.720
118,4,4017.120
118,5,4019.520
118,6,4021.920
118,7,4024.320
118,8,4026.720
118,9,4029.120
118,10,4031.520
118,11,4033.920
119,0,4036.320
119,1,4038.720
119,2,4041.120
119,3,4043.520
119,4,4045.920
119,5,4048.320
119,6,4050.720
119,7,4053.120
119,8,4055.520
119,9,4057.920
119,10,4060.320
119,11,4062.720
120,0,4065.120
120,1,4067.520
120,2,4069.920
120,3,4072.320
120,4,4074.720
120,5,4077.120
120,6,4079.520
120,7,4081.920
120,8,4084.320
120,9,4086.720
120,10,4089.120
120,11,4091.520
121,0,4093.920
121,1,4096.320
121,2,4098.720
121,3,4101.120
121,4,4103.520
121,5,4105.920
121,6,4108.320
121,7,4110.720
121,8,4113.120
121,9,4115.520
121,10,4117.920
121,11,4120.320
122,0,4122.720
122,1,4125.120
122,2,4127.520
122,3,4129.920
122,4,4132.320
122,5,4134.720
122,6,4137.120
122,7,4139.520
122,8,4141.920
122,9,4144.320
122,10,4146.720
122,11,4149.120
123,0,4151.520
123,1,4153.920
123,2,4156.320
123,3,4158.720
123,4,4161.120
123,5,4163.520
123,6,4165.920
123,7,4168.320
123,8,4170.720
123,9,4173.120
123,10,4175.520
123,11,4177.920
124,0,4180.320
124,1,4182.720
124,2,4185.120
124,3,4187.520
124,4,4189.920
124,5,4192.320
124,6,4194.720
124,7,4197.120
124,8,4199.520
124,9,4201.920
124,10,4204.320
124,11,4206.720
125,0,4209.120
125,1,4211.520
125,2,4213.920
125,3,4216.320
125,4,4218.720
125,5,4221.120
125,6,4223.520
125,7,4225.920
125,8,4228.320
125,9,4230.720
125,10,4233.120
125,11,4235.520
126,0,4237.920
126,1,4240.320
126,2,4242.720
126,3,4245.120
126,4,4247.520
126,5,4249.920
126,6,4252.320
126,7,4254.720
126,8,4257.120
126,9,4259.520
126,10,4261.920
126,11,4264.320
127,0,4266.720
127,1,4269.120
127,2,4271.520
127,3,4273.920
127,4,4276.320
127,5,4278.720
127,6,4281.120
127,7,4283.520
127,8,4285.920
127,9,4288.320
127,10,4290.720
127,11,4293.120
128,0,4295.520
128,1,4297.920
128,2,4300.320
128,3,4302.720
128,4,4305.120
128,5,4307.520
128,6,4309.920
128,7,4312.320
128,8,4314.720
128,9,4317.120
128,10,4319.520
128,11,4321.920
