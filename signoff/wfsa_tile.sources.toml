# Written by flow/tile/sources.tcl from the routed tile: do not edit.
[power.sources]
VDD = [
    ["M6", 10.396, 3.740],
    ["M6", 10.396, 8.060],
    ["M6", 10.396, 12.380],
    ["M6", 10.396, 16.700],
    ["M6", 10.396, 21.020],
    ["M6", 10.396, 25.340],
    ["M6", 10.396, 29.660],
    ["M6", 10.396, 33.980],
    ["M6", 10.396, 38.300],
    ["M6", 10.396, 42.620],
    ["M6", 10.396, 46.940],
    ["M6", 10.396, 51.260],
    ["M6", 10.396, 55.580],
    ["M6", 10.396, 59.900],
    ["M6", 21.196, 3.740],
    ["M6", 21.196, 8.060],
    ["M6", 21.196, 12.380],
    ["M6", 21.196, 16.700],
    ["M6", 21.196, 21.020],
    ["M6", 21.196, 25.340],
    ["M6", 21.196, 29.660],
    ["M6", 21.196, 33.980],
    ["M6", 21.196, 38.300],
    ["M6", 21.196, 42.620],
    ["M6", 21.196, 46.940],
    ["M6", 21.196, 51.260],
    ["M6", 21.196, 55.580],
    ["M6", 21.196, 59.900],
    ["M6", 31.996, 3.740],
    ["M6", 31.996, 8.060],
    ["M6", 31.996, 12.380],
    ["M6", 31.996, 16.700],
    ["M6", 31.996, 21.020],
    ["M6", 31.996, 25.340],
    ["M6", 31.996, 29.660],
    ["M6", 31.996, 33.980],
    ["M6", 31.996, 38.300],
    ["M6", 31.996, 42.620],
    ["M6", 31.996, 46.940],
    ["M6", 31.996, 51.260],
    ["M6", 31.996, 55.580],
    ["M6", 31.996, 59.900],
    ["M6", 42.796, 3.740],
    ["M6", 42.796, 8.060],
    ["M6", 42.796, 12.380],
    ["M6", 42.796, 16.700],
    ["M6", 42.796, 21.020],
    ["M6", 42.796, 25.340],
    ["M6", 42.796, 29.660],
    ["M6", 42.796, 33.980],
    ["M6", 42.796, 38.300],
    ["M6", 42.796, 42.620],
    ["M6", 42.796, 46.940],
    ["M6", 42.796, 51.260],
    ["M6", 42.796, 55.580],
    ["M6", 42.796, 59.900],
    ["M6", 53.596, 3.740],
    ["M6", 53.596, 8.060],
    ["M6", 53.596, 12.380],
    ["M6", 53.596, 16.700],
    ["M6", 53.596, 21.020],
    ["M6", 53.596, 25.340],
    ["M6", 53.596, 29.660],
    ["M6", 53.596, 33.980],
    ["M6", 53.596, 38.300],
    ["M6", 53.596, 42.620],
    ["M6", 53.596, 46.940],
    ["M6", 53.596, 51.260],
    ["M6", 53.596, 55.580],
    ["M6", 53.596, 59.900],
    ["M6", 64.396, 3.740],
    ["M6", 64.396, 8.060],
    ["M6", 64.396, 12.380],
    ["M6", 64.396, 16.700],
    ["M6", 64.396, 21.020],
    ["M6", 64.396, 25.340],
    ["M6", 64.396, 29.660],
    ["M6", 64.396, 33.980],
    ["M6", 64.396, 38.300],
    ["M6", 64.396, 42.620],
    ["M6", 64.396, 46.940],
    ["M6", 64.396, 51.260],
    ["M6", 64.396, 55.580],
    ["M6", 64.396, 59.900],
    ["M6", 75.196, 3.740],
    ["M6", 75.196, 8.060],
    ["M6", 75.196, 12.380],
    ["M6", 75.196, 16.700],
    ["M6", 75.196, 21.020],
    ["M6", 75.196, 25.340],
    ["M6", 75.196, 29.660],
    ["M6", 75.196, 33.980],
    ["M6", 75.196, 38.300],
    ["M6", 75.196, 42.620],
    ["M6", 75.196, 46.940],
    ["M6", 75.196, 51.260],
    ["M6", 75.196, 55.580],
    ["M6", 75.196, 59.900],
    ["M6", 85.996, 3.740],
    ["M6", 85.996, 8.060],
    ["M6", 85.996, 12.380],
    ["M6", 85.996, 16.700],
    ["M6", 85.996, 21.020],
    ["M6", 85.996, 25.340],
    ["M6", 85.996, 29.660],
    ["M6", 85.996, 33.980],
    ["M6", 85.996, 38.300],
    ["M6", 85.996, 42.620],
    ["M6", 85.996, 46.940],
    ["M6", 85.996, 51.260],
    ["M6", 85.996, 55.580],
    ["M6", 85.996, 59.900],
]
VSS = [
    ["M6", 9.316, 1.580],
    ["M6", 9.316, 5.900],
    ["M6", 9.316, 10.220],
    ["M6", 9.316, 14.540],
    ["M6", 9.316, 18.860],
    ["M6", 9.316, 23.180],
    ["M6", 9.316, 27.500],
    ["M6", 9.316, 31.820],
    ["M6", 9.316, 36.140],
    ["M6", 9.316, 40.460],
    ["M6", 9.316, 44.780],
    ["M6", 9.316, 49.100],
    ["M6", 9.316, 53.420],
    ["M6", 9.316, 57.740],
    ["M6", 20.116, 1.580],
    ["M6", 20.116, 5.900],
    ["M6", 20.116, 10.220],
    ["M6", 20.116, 14.540],
    ["M6", 20.116, 18.860],
    ["M6", 20.116, 23.180],
    ["M6", 20.116, 27.500],
    ["M6", 20.116, 31.820],
    ["M6", 20.116, 36.140],
    ["M6", 20.116, 40.460],
    ["M6", 20.116, 44.780],
    ["M6", 20.116, 49.100],
    ["M6", 20.116, 53.420],
    ["M6", 20.116, 57.740],
    ["M6", 30.916, 1.580],
    ["M6", 30.916, 5.900],
    ["M6", 30.916, 10.220],
    ["M6", 30.916, 14.540],
    ["M6", 30.916, 18.860],
    ["M6", 30.916, 23.180],
    ["M6", 30.916, 27.500],
    ["M6", 30.916, 31.820],
    ["M6", 30.916, 36.140],
    ["M6", 30.916, 40.460],
    ["M6", 30.916, 44.780],
    ["M6", 30.916, 49.100],
    ["M6", 30.916, 53.420],
    ["M6", 30.916, 57.740],
    ["M6", 41.716, 1.580],
    ["M6", 41.716, 5.900],
    ["M6", 41.716, 10.220],
    ["M6", 41.716, 14.540],
    ["M6", 41.716, 18.860],
    ["M6", 41.716, 23.180],
    ["M6", 41.716, 27.500],
    ["M6", 41.716, 31.820],
    ["M6", 41.716, 36.140],
    ["M6", 41.716, 40.460],
    ["M6", 41.716, 44.780],
    ["M6", 41.716, 49.100],
    ["M6", 41.716, 53.420],
    ["M6", 41.716, 57.740],
    ["M6", 52.516, 1.580],
    ["M6", 52.516, 5.900],
    ["M6", 52.516, 10.220],
    ["M6", 52.516, 14.540],
    ["M6", 52.516, 18.860],
    ["M6", 52.516, 23.180],
    ["M6", 52.516, 27.500],
    ["M6", 52.516, 31.820],
    ["M6", 52.516, 36.140],
    ["M6", 52.516, 40.460],
    ["M6", 52.516, 44.780],
    ["M6", 52.516, 49.100],
    ["M6", 52.516, 53.420],
    ["M6", 52.516, 57.740],
    ["M6", 63.316, 1.580],
    ["M6", 63.316, 5.900],
    ["M6", 63.316, 10.220],
    ["M6", 63.316, 14.540],
    ["M6", 63.316, 18.860],
    ["M6", 63.316, 23.180],
    ["M6", 63.316, 27.500],
    ["M6", 63.316, 31.820],
    ["M6", 63.316, 36.140],
    ["M6", 63.316, 40.460],
    ["M6", 63.316, 44.780],
    ["M6", 63.316, 49.100],
    ["M6", 63.316, 53.420],
    ["M6", 63.316, 57.740],
    ["M6", 74.116, 1.580],
    ["M6", 74.116, 5.900],
    ["M6", 74.116, 10.220],
    ["M6", 74.116, 14.540],
    ["M6", 74.116, 18.860],
    ["M6", 74.116, 23.180],
    ["M6", 74.116, 27.500],
    ["M6", 74.116, 31.820],
    ["M6", 74.116, 36.140],
    ["M6", 74.116, 40.460],
    ["M6", 74.116, 44.780],
    ["M6", 74.116, 49.100],
    ["M6", 74.116, 53.420],
    ["M6", 74.116, 57.740],
    ["M6", 84.916, 1.580],
    ["M6", 84.916, 5.900],
    ["M6", 84.916, 10.220],
    ["M6", 84.916, 14.540],
    ["M6", 84.916, 18.860],
    ["M6", 84.916, 23.180],
    ["M6", 84.916, 27.500],
    ["M6", 84.916, 31.820],
    ["M6", 84.916, 36.140],
    ["M6", 84.916, 40.460],
    ["M6", 84.916, 44.780],
    ["M6", 84.916, 49.100],
    ["M6", 84.916, 53.420],
    ["M6", 84.916, 57.740],
]
