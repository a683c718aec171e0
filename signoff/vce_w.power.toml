# Feed points where the chip's TopMetal2 straps cross the TopMetal1 pins,
# a VDD and VSS pair every 151.2 um (written by scripts/power_sources.py)
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 66.30, 37.80], ["TopMetal1", 66.30, 189.00], ["TopMetal1", 66.30, 340.20], ["TopMetal1", 66.30, 491.40],
    ["TopMetal1", 66.30, 642.60], ["TopMetal1", 66.30, 793.80], ["TopMetal1", 66.30, 945.00], ["TopMetal1", 66.30, 1096.20],
    ["TopMetal1", 66.30, 1247.40], ["TopMetal1", 66.30, 1398.60], ["TopMetal1", 141.90, 37.80], ["TopMetal1", 141.90, 189.00],
    ["TopMetal1", 141.90, 340.20], ["TopMetal1", 141.90, 491.40], ["TopMetal1", 141.90, 642.60], ["TopMetal1", 141.90, 793.80],
    ["TopMetal1", 141.90, 945.00], ["TopMetal1", 141.90, 1096.20], ["TopMetal1", 141.90, 1247.40], ["TopMetal1", 141.90, 1398.60],
    ["TopMetal1", 217.50, 37.80], ["TopMetal1", 217.50, 189.00], ["TopMetal1", 217.50, 340.20], ["TopMetal1", 217.50, 491.40],
    ["TopMetal1", 217.50, 642.60], ["TopMetal1", 217.50, 793.80], ["TopMetal1", 217.50, 945.00], ["TopMetal1", 217.50, 1096.20],
    ["TopMetal1", 217.50, 1247.40], ["TopMetal1", 217.50, 1398.60], ["TopMetal1", 293.10, 37.80], ["TopMetal1", 293.10, 189.00],
    ["TopMetal1", 293.10, 340.20], ["TopMetal1", 293.10, 491.40], ["TopMetal1", 293.10, 642.60], ["TopMetal1", 293.10, 793.80],
    ["TopMetal1", 293.10, 945.00], ["TopMetal1", 293.10, 1096.20], ["TopMetal1", 293.10, 1247.40], ["TopMetal1", 293.10, 1398.60],
    ["TopMetal1", 316.07, 37.80], ["TopMetal1", 316.07, 189.00], ["TopMetal1", 316.07, 340.20], ["TopMetal1", 316.07, 491.40],
    ["TopMetal1", 316.07, 642.60], ["TopMetal1", 316.07, 793.80], ["TopMetal1", 316.07, 945.00], ["TopMetal1", 316.07, 1096.20],
    ["TopMetal1", 316.07, 1247.40], ["TopMetal1", 316.07, 1398.60], ["TopMetal1", 368.70, 37.80], ["TopMetal1", 368.70, 189.00],
    ["TopMetal1", 368.70, 340.20], ["TopMetal1", 368.70, 491.40], ["TopMetal1", 368.70, 642.60], ["TopMetal1", 368.70, 793.80],
    ["TopMetal1", 368.70, 945.00], ["TopMetal1", 368.70, 1096.20], ["TopMetal1", 368.70, 1247.40], ["TopMetal1", 368.70, 1398.60],
    ["TopMetal1", 444.30, 37.80], ["TopMetal1", 444.30, 189.00], ["TopMetal1", 444.30, 340.20], ["TopMetal1", 444.30, 491.40],
    ["TopMetal1", 444.30, 642.60], ["TopMetal1", 444.30, 793.80], ["TopMetal1", 444.30, 945.00], ["TopMetal1", 444.30, 1096.20],
    ["TopMetal1", 444.30, 1247.40], ["TopMetal1", 444.30, 1398.60], ["TopMetal1", 519.90, 37.80], ["TopMetal1", 519.90, 189.00],
    ["TopMetal1", 519.90, 340.20], ["TopMetal1", 519.90, 491.40], ["TopMetal1", 519.90, 642.60], ["TopMetal1", 519.90, 793.80],
    ["TopMetal1", 519.90, 945.00], ["TopMetal1", 519.90, 1096.20], ["TopMetal1", 519.90, 1247.40], ["TopMetal1", 519.90, 1398.60],
    ["TopMetal1", 595.50, 37.80], ["TopMetal1", 595.50, 189.00], ["TopMetal1", 595.50, 340.20], ["TopMetal1", 595.50, 491.40],
    ["TopMetal1", 595.50, 642.60], ["TopMetal1", 595.50, 793.80], ["TopMetal1", 595.50, 945.00], ["TopMetal1", 595.50, 1096.20],
    ["TopMetal1", 595.50, 1247.40], ["TopMetal1", 595.50, 1398.60], ["TopMetal1", 671.10, 37.80], ["TopMetal1", 671.10, 189.00],
    ["TopMetal1", 671.10, 340.20], ["TopMetal1", 671.10, 491.40], ["TopMetal1", 671.10, 642.60], ["TopMetal1", 671.10, 793.80],
    ["TopMetal1", 671.10, 945.00], ["TopMetal1", 671.10, 1096.20], ["TopMetal1", 671.10, 1247.40], ["TopMetal1", 671.10, 1398.60],
    ["TopMetal1", 746.70, 37.80], ["TopMetal1", 746.70, 189.00], ["TopMetal1", 746.70, 340.20], ["TopMetal1", 746.70, 491.40],
    ["TopMetal1", 746.70, 642.60], ["TopMetal1", 746.70, 793.80], ["TopMetal1", 746.70, 945.00], ["TopMetal1", 746.70, 1096.20],
    ["TopMetal1", 746.70, 1247.40], ["TopMetal1", 746.70, 1398.60], ["TopMetal1", 822.30, 37.80], ["TopMetal1", 822.30, 189.00],
    ["TopMetal1", 822.30, 340.20], ["TopMetal1", 822.30, 491.40], ["TopMetal1", 822.30, 642.60], ["TopMetal1", 822.30, 793.80],
    ["TopMetal1", 822.30, 945.00], ["TopMetal1", 822.30, 1096.20], ["TopMetal1", 822.30, 1247.40], ["TopMetal1", 822.30, 1398.60],
    ["TopMetal1", 897.90, 37.80], ["TopMetal1", 897.90, 189.00], ["TopMetal1", 897.90, 340.20], ["TopMetal1", 897.90, 491.40],
    ["TopMetal1", 897.90, 642.60], ["TopMetal1", 897.90, 793.80], ["TopMetal1", 897.90, 945.00], ["TopMetal1", 897.90, 1096.20],
    ["TopMetal1", 897.90, 1247.40], ["TopMetal1", 897.90, 1398.60], ["TopMetal1", 973.50, 37.80], ["TopMetal1", 973.50, 189.00],
    ["TopMetal1", 973.50, 340.20], ["TopMetal1", 973.50, 491.40], ["TopMetal1", 973.50, 642.60], ["TopMetal1", 973.50, 793.80],
    ["TopMetal1", 973.50, 945.00], ["TopMetal1", 973.50, 1096.20], ["TopMetal1", 973.50, 1247.40], ["TopMetal1", 973.50, 1398.60],
    ["TopMetal1", 1049.10, 37.80], ["TopMetal1", 1049.10, 189.00], ["TopMetal1", 1049.10, 340.20], ["TopMetal1", 1049.10, 491.40],
    ["TopMetal1", 1049.10, 642.60], ["TopMetal1", 1049.10, 793.80], ["TopMetal1", 1049.10, 945.00], ["TopMetal1", 1049.10, 1096.20],
    ["TopMetal1", 1049.10, 1247.40], ["TopMetal1", 1049.10, 1398.60], ["TopMetal1", 1124.70, 37.80], ["TopMetal1", 1124.70, 189.00],
    ["TopMetal1", 1124.70, 340.20], ["TopMetal1", 1124.70, 491.40], ["TopMetal1", 1124.70, 642.60], ["TopMetal1", 1124.70, 793.80],
    ["TopMetal1", 1124.70, 945.00], ["TopMetal1", 1124.70, 1096.20], ["TopMetal1", 1124.70, 1247.40], ["TopMetal1", 1124.70, 1398.60],
    ["TopMetal1", 1143.15, 37.80], ["TopMetal1", 1143.15, 189.00], ["TopMetal1", 1143.15, 340.20], ["TopMetal1", 1143.15, 491.40],
    ["TopMetal1", 1143.15, 642.60], ["TopMetal1", 1143.15, 793.80], ["TopMetal1", 1143.15, 945.00], ["TopMetal1", 1143.15, 1096.20],
    ["TopMetal1", 1143.15, 1247.40], ["TopMetal1", 1143.15, 1398.60], ["TopMetal1", 1200.30, 37.80], ["TopMetal1", 1200.30, 189.00],
    ["TopMetal1", 1200.30, 340.20], ["TopMetal1", 1200.30, 491.40], ["TopMetal1", 1200.30, 642.60], ["TopMetal1", 1200.30, 793.80],
    ["TopMetal1", 1200.30, 945.00], ["TopMetal1", 1200.30, 1096.20], ["TopMetal1", 1200.30, 1247.40], ["TopMetal1", 1200.30, 1398.60],
    ["TopMetal1", 1275.90, 37.80], ["TopMetal1", 1275.90, 189.00], ["TopMetal1", 1275.90, 340.20], ["TopMetal1", 1275.90, 491.40],
    ["TopMetal1", 1275.90, 642.60], ["TopMetal1", 1275.90, 793.80], ["TopMetal1", 1275.90, 945.00], ["TopMetal1", 1275.90, 1096.20],
    ["TopMetal1", 1275.90, 1247.40], ["TopMetal1", 1275.90, 1398.60], ["TopMetal1", 1332.60, 37.80], ["TopMetal1", 1332.60, 189.00],
    ["TopMetal1", 1332.60, 340.20], ["TopMetal1", 1332.60, 491.40], ["TopMetal1", 1332.60, 642.60], ["TopMetal1", 1332.60, 793.80],
    ["TopMetal1", 1332.60, 945.00], ["TopMetal1", 1332.60, 1096.20], ["TopMetal1", 1332.60, 1247.40], ["TopMetal1", 1332.60, 1398.60],
    ["TopMetal1", 1351.50, 37.80], ["TopMetal1", 1351.50, 189.00], ["TopMetal1", 1351.50, 340.20], ["TopMetal1", 1351.50, 491.40],
    ["TopMetal1", 1351.50, 642.60], ["TopMetal1", 1351.50, 793.80], ["TopMetal1", 1351.50, 945.00], ["TopMetal1", 1351.50, 1096.20],
    ["TopMetal1", 1351.50, 1247.40], ["TopMetal1", 1351.50, 1398.60], ["TopMetal1", 1427.10, 37.80], ["TopMetal1", 1427.10, 189.00],
    ["TopMetal1", 1427.10, 340.20], ["TopMetal1", 1427.10, 491.40], ["TopMetal1", 1427.10, 642.60], ["TopMetal1", 1427.10, 793.80],
    ["TopMetal1", 1427.10, 945.00], ["TopMetal1", 1427.10, 1096.20], ["TopMetal1", 1427.10, 1247.40], ["TopMetal1", 1427.10, 1398.60],
    ["TopMetal1", 1502.70, 37.80], ["TopMetal1", 1502.70, 189.00], ["TopMetal1", 1502.70, 340.20], ["TopMetal1", 1502.70, 491.40],
    ["TopMetal1", 1502.70, 642.60], ["TopMetal1", 1502.70, 793.80], ["TopMetal1", 1502.70, 945.00], ["TopMetal1", 1502.70, 1096.20],
    ["TopMetal1", 1502.70, 1247.40], ["TopMetal1", 1502.70, 1398.60], ["TopMetal1", 1578.30, 37.80], ["TopMetal1", 1578.30, 189.00],
    ["TopMetal1", 1578.30, 340.20], ["TopMetal1", 1578.30, 491.40], ["TopMetal1", 1578.30, 642.60], ["TopMetal1", 1578.30, 793.80],
    ["TopMetal1", 1578.30, 945.00], ["TopMetal1", 1578.30, 1096.20], ["TopMetal1", 1578.30, 1247.40], ["TopMetal1", 1578.30, 1398.60],
    ["TopMetal1", 1653.90, 37.80], ["TopMetal1", 1653.90, 189.00], ["TopMetal1", 1653.90, 340.20], ["TopMetal1", 1653.90, 491.40],
    ["TopMetal1", 1653.90, 642.60], ["TopMetal1", 1653.90, 793.80], ["TopMetal1", 1653.90, 945.00], ["TopMetal1", 1653.90, 1096.20],
    ["TopMetal1", 1653.90, 1247.40], ["TopMetal1", 1653.90, 1398.60], ["TopMetal1", 1729.50, 37.80], ["TopMetal1", 1729.50, 189.00],
    ["TopMetal1", 1729.50, 340.20], ["TopMetal1", 1729.50, 491.40], ["TopMetal1", 1729.50, 642.60], ["TopMetal1", 1729.50, 793.80],
    ["TopMetal1", 1729.50, 945.00], ["TopMetal1", 1729.50, 1096.20], ["TopMetal1", 1729.50, 1247.40], ["TopMetal1", 1729.50, 1398.60],
    ["TopMetal1", 1805.10, 37.80], ["TopMetal1", 1805.10, 189.00], ["TopMetal1", 1805.10, 340.20], ["TopMetal1", 1805.10, 491.40],
    ["TopMetal1", 1805.10, 642.60], ["TopMetal1", 1805.10, 793.80], ["TopMetal1", 1805.10, 945.00], ["TopMetal1", 1805.10, 1096.20],
    ["TopMetal1", 1805.10, 1247.40], ["TopMetal1", 1805.10, 1398.60], ["TopMetal1", 1880.70, 37.80], ["TopMetal1", 1880.70, 189.00],
    ["TopMetal1", 1880.70, 340.20], ["TopMetal1", 1880.70, 491.40], ["TopMetal1", 1880.70, 642.60], ["TopMetal1", 1880.70, 793.80],
    ["TopMetal1", 1880.70, 945.00], ["TopMetal1", 1880.70, 1096.20], ["TopMetal1", 1880.70, 1247.40], ["TopMetal1", 1880.70, 1398.60],
    ["TopMetal1", 1956.30, 37.80], ["TopMetal1", 1956.30, 189.00], ["TopMetal1", 1956.30, 340.20], ["TopMetal1", 1956.30, 491.40],
    ["TopMetal1", 1956.30, 642.60], ["TopMetal1", 1956.30, 793.80], ["TopMetal1", 1956.30, 945.00], ["TopMetal1", 1956.30, 1096.20],
    ["TopMetal1", 1956.30, 1247.40], ["TopMetal1", 1956.30, 1398.60], ["TopMetal1", 2031.90, 37.80], ["TopMetal1", 2031.90, 189.00],
    ["TopMetal1", 2031.90, 340.20], ["TopMetal1", 2031.90, 491.40], ["TopMetal1", 2031.90, 642.60], ["TopMetal1", 2031.90, 793.80],
    ["TopMetal1", 2031.90, 945.00], ["TopMetal1", 2031.90, 1096.20], ["TopMetal1", 2031.90, 1247.40], ["TopMetal1", 2031.90, 1398.60],
    ["TopMetal1", 2107.50, 37.80], ["TopMetal1", 2107.50, 189.00], ["TopMetal1", 2107.50, 340.20], ["TopMetal1", 2107.50, 491.40],
    ["TopMetal1", 2107.50, 642.60], ["TopMetal1", 2107.50, 793.80], ["TopMetal1", 2107.50, 945.00], ["TopMetal1", 2107.50, 1096.20],
    ["TopMetal1", 2107.50, 1247.40], ["TopMetal1", 2107.50, 1398.60], ["TopMetal1", 2161.69, 37.80], ["TopMetal1", 2161.69, 189.00],
    ["TopMetal1", 2161.69, 340.20], ["TopMetal1", 2161.69, 491.40], ["TopMetal1", 2161.69, 642.60], ["TopMetal1", 2161.69, 793.80],
    ["TopMetal1", 2161.69, 945.00], ["TopMetal1", 2161.69, 1096.20], ["TopMetal1", 2161.69, 1247.40], ["TopMetal1", 2161.69, 1398.60],
    ["TopMetal1", 2183.10, 37.80], ["TopMetal1", 2183.10, 189.00], ["TopMetal1", 2183.10, 340.20], ["TopMetal1", 2183.10, 491.40],
    ["TopMetal1", 2183.10, 642.60], ["TopMetal1", 2183.10, 793.80], ["TopMetal1", 2183.10, 945.00], ["TopMetal1", 2183.10, 1096.20],
    ["TopMetal1", 2183.10, 1247.40], ["TopMetal1", 2183.10, 1398.60], ["TopMetal1", 2258.70, 37.80], ["TopMetal1", 2258.70, 189.00],
    ["TopMetal1", 2258.70, 340.20], ["TopMetal1", 2258.70, 491.40], ["TopMetal1", 2258.70, 642.60], ["TopMetal1", 2258.70, 793.80],
    ["TopMetal1", 2258.70, 945.00], ["TopMetal1", 2258.70, 1096.20], ["TopMetal1", 2258.70, 1247.40], ["TopMetal1", 2258.70, 1398.60],
    ["TopMetal1", 2334.30, 37.80], ["TopMetal1", 2334.30, 189.00], ["TopMetal1", 2334.30, 340.20], ["TopMetal1", 2334.30, 491.40],
    ["TopMetal1", 2334.30, 642.60], ["TopMetal1", 2334.30, 793.80], ["TopMetal1", 2334.30, 945.00], ["TopMetal1", 2334.30, 1096.20],
    ["TopMetal1", 2334.30, 1247.40], ["TopMetal1", 2334.30, 1398.60], ["TopMetal1", 2409.90, 37.80], ["TopMetal1", 2409.90, 189.00],
    ["TopMetal1", 2409.90, 340.20], ["TopMetal1", 2409.90, 491.40], ["TopMetal1", 2409.90, 642.60], ["TopMetal1", 2409.90, 793.80],
    ["TopMetal1", 2409.90, 945.00], ["TopMetal1", 2409.90, 1096.20], ["TopMetal1", 2409.90, 1247.40], ["TopMetal1", 2409.90, 1398.60],
    ["TopMetal1", 2485.50, 37.80], ["TopMetal1", 2485.50, 189.00], ["TopMetal1", 2485.50, 340.20], ["TopMetal1", 2485.50, 491.40],
    ["TopMetal1", 2485.50, 642.60], ["TopMetal1", 2485.50, 793.80], ["TopMetal1", 2485.50, 945.00], ["TopMetal1", 2485.50, 1096.20],
    ["TopMetal1", 2485.50, 1247.40], ["TopMetal1", 2485.50, 1398.60], ["TopMetal1", 2561.10, 37.80], ["TopMetal1", 2561.10, 189.00],
    ["TopMetal1", 2561.10, 340.20], ["TopMetal1", 2561.10, 491.40], ["TopMetal1", 2561.10, 642.60], ["TopMetal1", 2561.10, 793.80],
    ["TopMetal1", 2561.10, 945.00], ["TopMetal1", 2561.10, 1096.20], ["TopMetal1", 2561.10, 1247.40], ["TopMetal1", 2561.10, 1398.60],
    ["TopMetal1", 2636.70, 37.80], ["TopMetal1", 2636.70, 189.00], ["TopMetal1", 2636.70, 340.20], ["TopMetal1", 2636.70, 491.40],
    ["TopMetal1", 2636.70, 642.60], ["TopMetal1", 2636.70, 793.80], ["TopMetal1", 2636.70, 945.00], ["TopMetal1", 2636.70, 1096.20],
    ["TopMetal1", 2636.70, 1247.40], ["TopMetal1", 2636.70, 1398.60], ["TopMetal1", 2712.30, 37.80], ["TopMetal1", 2712.30, 189.00],
    ["TopMetal1", 2712.30, 340.20], ["TopMetal1", 2712.30, 491.40], ["TopMetal1", 2712.30, 642.60], ["TopMetal1", 2712.30, 793.80],
    ["TopMetal1", 2712.30, 945.00], ["TopMetal1", 2712.30, 1096.20], ["TopMetal1", 2712.30, 1247.40], ["TopMetal1", 2712.30, 1398.60],
    ["TopMetal1", 2787.90, 37.80], ["TopMetal1", 2787.90, 189.00], ["TopMetal1", 2787.90, 340.20], ["TopMetal1", 2787.90, 491.40],
    ["TopMetal1", 2787.90, 642.60], ["TopMetal1", 2787.90, 793.80], ["TopMetal1", 2787.90, 945.00], ["TopMetal1", 2787.90, 1096.20],
    ["TopMetal1", 2787.90, 1247.40], ["TopMetal1", 2787.90, 1398.60], ["TopMetal1", 2863.50, 37.80], ["TopMetal1", 2863.50, 189.00],
    ["TopMetal1", 2863.50, 340.20], ["TopMetal1", 2863.50, 491.40], ["TopMetal1", 2863.50, 642.60], ["TopMetal1", 2863.50, 793.80],
    ["TopMetal1", 2863.50, 945.00], ["TopMetal1", 2863.50, 1096.20], ["TopMetal1", 2863.50, 1247.40], ["TopMetal1", 2863.50, 1398.60],
    ["TopMetal1", 2939.10, 37.80], ["TopMetal1", 2939.10, 189.00], ["TopMetal1", 2939.10, 340.20], ["TopMetal1", 2939.10, 491.40],
    ["TopMetal1", 2939.10, 642.60], ["TopMetal1", 2939.10, 793.80], ["TopMetal1", 2939.10, 945.00], ["TopMetal1", 2939.10, 1096.20],
    ["TopMetal1", 2939.10, 1247.40], ["TopMetal1", 2939.10, 1398.60], ["TopMetal1", 2963.36, 37.80], ["TopMetal1", 2963.36, 189.00],
    ["TopMetal1", 2963.36, 340.20], ["TopMetal1", 2963.36, 491.40], ["TopMetal1", 2963.36, 642.60], ["TopMetal1", 2963.36, 793.80],
    ["TopMetal1", 2963.36, 945.00], ["TopMetal1", 2963.36, 1096.20], ["TopMetal1", 2963.36, 1247.40], ["TopMetal1", 2963.36, 1398.60],
    ["TopMetal1", 3014.70, 37.80], ["TopMetal1", 3014.70, 189.00], ["TopMetal1", 3014.70, 340.20], ["TopMetal1", 3014.70, 491.40],
    ["TopMetal1", 3014.70, 642.60], ["TopMetal1", 3014.70, 793.80], ["TopMetal1", 3014.70, 945.00], ["TopMetal1", 3014.70, 1096.20],
    ["TopMetal1", 3014.70, 1247.40], ["TopMetal1", 3014.70, 1398.60], ["TopMetal1", 3090.30, 37.80], ["TopMetal1", 3090.30, 189.00],
    ["TopMetal1", 3090.30, 340.20], ["TopMetal1", 3090.30, 491.40], ["TopMetal1", 3090.30, 642.60], ["TopMetal1", 3090.30, 793.80],
    ["TopMetal1", 3090.30, 945.00], ["TopMetal1", 3090.30, 1096.20], ["TopMetal1", 3090.30, 1247.40], ["TopMetal1", 3090.30, 1398.60],
    ["TopMetal1", 3165.90, 37.80], ["TopMetal1", 3165.90, 189.00], ["TopMetal1", 3165.90, 340.20], ["TopMetal1", 3165.90, 491.40],
    ["TopMetal1", 3165.90, 642.60], ["TopMetal1", 3165.90, 793.80], ["TopMetal1", 3165.90, 945.00], ["TopMetal1", 3165.90, 1096.20],
    ["TopMetal1", 3165.90, 1247.40], ["TopMetal1", 3165.90, 1398.60], ["TopMetal1", 3241.50, 37.80], ["TopMetal1", 3241.50, 189.00],
    ["TopMetal1", 3241.50, 340.20], ["TopMetal1", 3241.50, 491.40], ["TopMetal1", 3241.50, 642.60], ["TopMetal1", 3241.50, 793.80],
    ["TopMetal1", 3241.50, 945.00], ["TopMetal1", 3241.50, 1096.20], ["TopMetal1", 3241.50, 1247.40], ["TopMetal1", 3241.50, 1398.60],
]
sources.VSS = [
    ["TopMetal1", 28.50, 113.40], ["TopMetal1", 28.50, 264.60], ["TopMetal1", 28.50, 415.80], ["TopMetal1", 28.50, 567.00],
    ["TopMetal1", 28.50, 718.20], ["TopMetal1", 28.50, 869.40], ["TopMetal1", 28.50, 1020.60], ["TopMetal1", 28.50, 1171.80],
    ["TopMetal1", 28.50, 1323.00], ["TopMetal1", 28.50, 1474.20], ["TopMetal1", 104.10, 113.40], ["TopMetal1", 104.10, 264.60],
    ["TopMetal1", 104.10, 415.80], ["TopMetal1", 104.10, 567.00], ["TopMetal1", 104.10, 718.20], ["TopMetal1", 104.10, 869.40],
    ["TopMetal1", 104.10, 1020.60], ["TopMetal1", 104.10, 1171.80], ["TopMetal1", 104.10, 1323.00], ["TopMetal1", 104.10, 1474.20],
    ["TopMetal1", 179.70, 113.40], ["TopMetal1", 179.70, 264.60], ["TopMetal1", 179.70, 415.80], ["TopMetal1", 179.70, 567.00],
    ["TopMetal1", 179.70, 718.20], ["TopMetal1", 179.70, 869.40], ["TopMetal1", 179.70, 1020.60], ["TopMetal1", 179.70, 1171.80],
    ["TopMetal1", 179.70, 1323.00], ["TopMetal1", 179.70, 1474.20], ["TopMetal1", 255.30, 113.40], ["TopMetal1", 255.30, 264.60],
    ["TopMetal1", 255.30, 415.80], ["TopMetal1", 255.30, 567.00], ["TopMetal1", 255.30, 718.20], ["TopMetal1", 255.30, 869.40],
    ["TopMetal1", 255.30, 1020.60], ["TopMetal1", 255.30, 1171.80], ["TopMetal1", 255.30, 1323.00], ["TopMetal1", 255.30, 1474.20],
    ["TopMetal1", 330.90, 113.40], ["TopMetal1", 330.90, 264.60], ["TopMetal1", 330.90, 415.80], ["TopMetal1", 330.90, 567.00],
    ["TopMetal1", 330.90, 718.20], ["TopMetal1", 330.90, 869.40], ["TopMetal1", 330.90, 1020.60], ["TopMetal1", 330.90, 1171.80],
    ["TopMetal1", 330.90, 1323.00], ["TopMetal1", 330.90, 1474.20], ["TopMetal1", 406.50, 113.40], ["TopMetal1", 406.50, 264.60],
    ["TopMetal1", 406.50, 415.80], ["TopMetal1", 406.50, 567.00], ["TopMetal1", 406.50, 718.20], ["TopMetal1", 406.50, 869.40],
    ["TopMetal1", 406.50, 1020.60], ["TopMetal1", 406.50, 1171.80], ["TopMetal1", 406.50, 1323.00], ["TopMetal1", 406.50, 1474.20],
    ["TopMetal1", 482.10, 113.40], ["TopMetal1", 482.10, 264.60], ["TopMetal1", 482.10, 415.80], ["TopMetal1", 482.10, 567.00],
    ["TopMetal1", 482.10, 718.20], ["TopMetal1", 482.10, 869.40], ["TopMetal1", 482.10, 1020.60], ["TopMetal1", 482.10, 1171.80],
    ["TopMetal1", 482.10, 1323.00], ["TopMetal1", 482.10, 1474.20], ["TopMetal1", 557.70, 113.40], ["TopMetal1", 557.70, 264.60],
    ["TopMetal1", 557.70, 415.80], ["TopMetal1", 557.70, 567.00], ["TopMetal1", 557.70, 718.20], ["TopMetal1", 557.70, 869.40],
    ["TopMetal1", 557.70, 1020.60], ["TopMetal1", 557.70, 1171.80], ["TopMetal1", 557.70, 1323.00], ["TopMetal1", 557.70, 1474.20],
    ["TopMetal1", 633.30, 113.40], ["TopMetal1", 633.30, 264.60], ["TopMetal1", 633.30, 415.80], ["TopMetal1", 633.30, 567.00],
    ["TopMetal1", 633.30, 718.20], ["TopMetal1", 633.30, 869.40], ["TopMetal1", 633.30, 1020.60], ["TopMetal1", 633.30, 1171.80],
    ["TopMetal1", 633.30, 1323.00], ["TopMetal1", 633.30, 1474.20], ["TopMetal1", 708.90, 113.40], ["TopMetal1", 708.90, 264.60],
    ["TopMetal1", 708.90, 415.80], ["TopMetal1", 708.90, 567.00], ["TopMetal1", 708.90, 718.20], ["TopMetal1", 708.90, 869.40],
    ["TopMetal1", 708.90, 1020.60], ["TopMetal1", 708.90, 1171.80], ["TopMetal1", 708.90, 1323.00], ["TopMetal1", 708.90, 1474.20],
    ["TopMetal1", 784.50, 113.40], ["TopMetal1", 784.50, 264.60], ["TopMetal1", 784.50, 415.80], ["TopMetal1", 784.50, 567.00],
    ["TopMetal1", 784.50, 718.20], ["TopMetal1", 784.50, 869.40], ["TopMetal1", 784.50, 1020.60], ["TopMetal1", 784.50, 1171.80],
    ["TopMetal1", 784.50, 1323.00], ["TopMetal1", 784.50, 1474.20], ["TopMetal1", 860.10, 113.40], ["TopMetal1", 860.10, 264.60],
    ["TopMetal1", 860.10, 415.80], ["TopMetal1", 860.10, 567.00], ["TopMetal1", 860.10, 718.20], ["TopMetal1", 860.10, 869.40],
    ["TopMetal1", 860.10, 1020.60], ["TopMetal1", 860.10, 1171.80], ["TopMetal1", 860.10, 1323.00], ["TopMetal1", 860.10, 1474.20],
    ["TopMetal1", 935.70, 113.40], ["TopMetal1", 935.70, 264.60], ["TopMetal1", 935.70, 415.80], ["TopMetal1", 935.70, 567.00],
    ["TopMetal1", 935.70, 718.20], ["TopMetal1", 935.70, 869.40], ["TopMetal1", 935.70, 1020.60], ["TopMetal1", 935.70, 1171.80],
    ["TopMetal1", 935.70, 1323.00], ["TopMetal1", 935.70, 1474.20], ["TopMetal1", 1011.30, 113.40], ["TopMetal1", 1011.30, 264.60],
    ["TopMetal1", 1011.30, 415.80], ["TopMetal1", 1011.30, 567.00], ["TopMetal1", 1011.30, 718.20], ["TopMetal1", 1011.30, 869.40],
    ["TopMetal1", 1011.30, 1020.60], ["TopMetal1", 1011.30, 1171.80], ["TopMetal1", 1011.30, 1323.00], ["TopMetal1", 1011.30, 1474.20],
    ["TopMetal1", 1086.90, 113.40], ["TopMetal1", 1086.90, 264.60], ["TopMetal1", 1086.90, 415.80], ["TopMetal1", 1086.90, 567.00],
    ["TopMetal1", 1086.90, 718.20], ["TopMetal1", 1086.90, 869.40], ["TopMetal1", 1086.90, 1020.60], ["TopMetal1", 1086.90, 1171.80],
    ["TopMetal1", 1086.90, 1323.00], ["TopMetal1", 1086.90, 1474.20], ["TopMetal1", 1162.50, 113.40], ["TopMetal1", 1162.50, 264.60],
    ["TopMetal1", 1162.50, 415.80], ["TopMetal1", 1162.50, 567.00], ["TopMetal1", 1162.50, 718.20], ["TopMetal1", 1162.50, 869.40],
    ["TopMetal1", 1162.50, 1020.60], ["TopMetal1", 1162.50, 1171.80], ["TopMetal1", 1162.50, 1323.00], ["TopMetal1", 1162.50, 1474.20],
    ["TopMetal1", 1238.10, 113.40], ["TopMetal1", 1238.10, 264.60], ["TopMetal1", 1238.10, 415.80], ["TopMetal1", 1238.10, 567.00],
    ["TopMetal1", 1238.10, 718.20], ["TopMetal1", 1238.10, 869.40], ["TopMetal1", 1238.10, 1020.60], ["TopMetal1", 1238.10, 1171.80],
    ["TopMetal1", 1238.10, 1323.00], ["TopMetal1", 1238.10, 1474.20], ["TopMetal1", 1313.70, 113.40], ["TopMetal1", 1313.70, 264.60],
    ["TopMetal1", 1313.70, 415.80], ["TopMetal1", 1313.70, 567.00], ["TopMetal1", 1313.70, 718.20], ["TopMetal1", 1313.70, 869.40],
    ["TopMetal1", 1313.70, 1020.60], ["TopMetal1", 1313.70, 1171.80], ["TopMetal1", 1313.70, 1323.00], ["TopMetal1", 1313.70, 1474.20],
    ["TopMetal1", 1389.30, 113.40], ["TopMetal1", 1389.30, 264.60], ["TopMetal1", 1389.30, 415.80], ["TopMetal1", 1389.30, 567.00],
    ["TopMetal1", 1389.30, 718.20], ["TopMetal1", 1389.30, 869.40], ["TopMetal1", 1389.30, 1020.60], ["TopMetal1", 1389.30, 1171.80],
    ["TopMetal1", 1389.30, 1323.00], ["TopMetal1", 1389.30, 1474.20], ["TopMetal1", 1464.90, 113.40], ["TopMetal1", 1464.90, 264.60],
    ["TopMetal1", 1464.90, 415.80], ["TopMetal1", 1464.90, 567.00], ["TopMetal1", 1464.90, 718.20], ["TopMetal1", 1464.90, 869.40],
    ["TopMetal1", 1464.90, 1020.60], ["TopMetal1", 1464.90, 1171.80], ["TopMetal1", 1464.90, 1323.00], ["TopMetal1", 1464.90, 1474.20],
    ["TopMetal1", 1540.50, 113.40], ["TopMetal1", 1540.50, 264.60], ["TopMetal1", 1540.50, 415.80], ["TopMetal1", 1540.50, 567.00],
    ["TopMetal1", 1540.50, 718.20], ["TopMetal1", 1540.50, 869.40], ["TopMetal1", 1540.50, 1020.60], ["TopMetal1", 1540.50, 1171.80],
    ["TopMetal1", 1540.50, 1323.00], ["TopMetal1", 1540.50, 1474.20], ["TopMetal1", 1616.10, 113.40], ["TopMetal1", 1616.10, 264.60],
    ["TopMetal1", 1616.10, 415.80], ["TopMetal1", 1616.10, 567.00], ["TopMetal1", 1616.10, 718.20], ["TopMetal1", 1616.10, 869.40],
    ["TopMetal1", 1616.10, 1020.60], ["TopMetal1", 1616.10, 1171.80], ["TopMetal1", 1616.10, 1323.00], ["TopMetal1", 1616.10, 1474.20],
    ["TopMetal1", 1691.70, 113.40], ["TopMetal1", 1691.70, 264.60], ["TopMetal1", 1691.70, 415.80], ["TopMetal1", 1691.70, 567.00],
    ["TopMetal1", 1691.70, 718.20], ["TopMetal1", 1691.70, 869.40], ["TopMetal1", 1691.70, 1020.60], ["TopMetal1", 1691.70, 1171.80],
    ["TopMetal1", 1691.70, 1323.00], ["TopMetal1", 1691.70, 1474.20], ["TopMetal1", 1767.30, 113.40], ["TopMetal1", 1767.30, 264.60],
    ["TopMetal1", 1767.30, 415.80], ["TopMetal1", 1767.30, 567.00], ["TopMetal1", 1767.30, 718.20], ["TopMetal1", 1767.30, 869.40],
    ["TopMetal1", 1767.30, 1020.60], ["TopMetal1", 1767.30, 1171.80], ["TopMetal1", 1767.30, 1323.00], ["TopMetal1", 1767.30, 1474.20],
    ["TopMetal1", 1842.90, 113.40], ["TopMetal1", 1842.90, 264.60], ["TopMetal1", 1842.90, 415.80], ["TopMetal1", 1842.90, 567.00],
    ["TopMetal1", 1842.90, 718.20], ["TopMetal1", 1842.90, 869.40], ["TopMetal1", 1842.90, 1020.60], ["TopMetal1", 1842.90, 1171.80],
    ["TopMetal1", 1842.90, 1323.00], ["TopMetal1", 1842.90, 1474.20], ["TopMetal1", 1918.50, 113.40], ["TopMetal1", 1918.50, 264.60],
    ["TopMetal1", 1918.50, 415.80], ["TopMetal1", 1918.50, 567.00], ["TopMetal1", 1918.50, 718.20], ["TopMetal1", 1918.50, 869.40],
    ["TopMetal1", 1918.50, 1020.60], ["TopMetal1", 1918.50, 1171.80], ["TopMetal1", 1918.50, 1323.00], ["TopMetal1", 1918.50, 1474.20],
    ["TopMetal1", 1994.10, 113.40], ["TopMetal1", 1994.10, 264.60], ["TopMetal1", 1994.10, 415.80], ["TopMetal1", 1994.10, 567.00],
    ["TopMetal1", 1994.10, 718.20], ["TopMetal1", 1994.10, 869.40], ["TopMetal1", 1994.10, 1020.60], ["TopMetal1", 1994.10, 1171.80],
    ["TopMetal1", 1994.10, 1323.00], ["TopMetal1", 1994.10, 1474.20], ["TopMetal1", 2069.70, 113.40], ["TopMetal1", 2069.70, 264.60],
    ["TopMetal1", 2069.70, 415.80], ["TopMetal1", 2069.70, 567.00], ["TopMetal1", 2069.70, 718.20], ["TopMetal1", 2069.70, 869.40],
    ["TopMetal1", 2069.70, 1020.60], ["TopMetal1", 2069.70, 1171.80], ["TopMetal1", 2069.70, 1323.00], ["TopMetal1", 2069.70, 1474.20],
    ["TopMetal1", 2145.30, 113.40], ["TopMetal1", 2145.30, 264.60], ["TopMetal1", 2145.30, 415.80], ["TopMetal1", 2145.30, 567.00],
    ["TopMetal1", 2145.30, 718.20], ["TopMetal1", 2145.30, 869.40], ["TopMetal1", 2145.30, 1020.60], ["TopMetal1", 2145.30, 1171.80],
    ["TopMetal1", 2145.30, 1323.00], ["TopMetal1", 2145.30, 1474.20], ["TopMetal1", 2220.90, 113.40], ["TopMetal1", 2220.90, 264.60],
    ["TopMetal1", 2220.90, 415.80], ["TopMetal1", 2220.90, 567.00], ["TopMetal1", 2220.90, 718.20], ["TopMetal1", 2220.90, 869.40],
    ["TopMetal1", 2220.90, 1020.60], ["TopMetal1", 2220.90, 1171.80], ["TopMetal1", 2220.90, 1323.00], ["TopMetal1", 2220.90, 1474.20],
    ["TopMetal1", 2296.50, 113.40], ["TopMetal1", 2296.50, 264.60], ["TopMetal1", 2296.50, 415.80], ["TopMetal1", 2296.50, 567.00],
    ["TopMetal1", 2296.50, 718.20], ["TopMetal1", 2296.50, 869.40], ["TopMetal1", 2296.50, 1020.60], ["TopMetal1", 2296.50, 1171.80],
    ["TopMetal1", 2296.50, 1323.00], ["TopMetal1", 2296.50, 1474.20], ["TopMetal1", 2372.10, 113.40], ["TopMetal1", 2372.10, 264.60],
    ["TopMetal1", 2372.10, 415.80], ["TopMetal1", 2372.10, 567.00], ["TopMetal1", 2372.10, 718.20], ["TopMetal1", 2372.10, 869.40],
    ["TopMetal1", 2372.10, 1020.60], ["TopMetal1", 2372.10, 1171.80], ["TopMetal1", 2372.10, 1323.00], ["TopMetal1", 2372.10, 1474.20],
    ["TopMetal1", 2447.70, 113.40], ["TopMetal1", 2447.70, 264.60], ["TopMetal1", 2447.70, 415.80], ["TopMetal1", 2447.70, 567.00],
    ["TopMetal1", 2447.70, 718.20], ["TopMetal1", 2447.70, 869.40], ["TopMetal1", 2447.70, 1020.60], ["TopMetal1", 2447.70, 1171.80],
    ["TopMetal1", 2447.70, 1323.00], ["TopMetal1", 2447.70, 1474.20], ["TopMetal1", 2523.30, 113.40], ["TopMetal1", 2523.30, 264.60],
    ["TopMetal1", 2523.30, 415.80], ["TopMetal1", 2523.30, 567.00], ["TopMetal1", 2523.30, 718.20], ["TopMetal1", 2523.30, 869.40],
    ["TopMetal1", 2523.30, 1020.60], ["TopMetal1", 2523.30, 1171.80], ["TopMetal1", 2523.30, 1323.00], ["TopMetal1", 2523.30, 1474.20],
    ["TopMetal1", 2598.90, 113.40], ["TopMetal1", 2598.90, 264.60], ["TopMetal1", 2598.90, 415.80], ["TopMetal1", 2598.90, 567.00],
    ["TopMetal1", 2598.90, 718.20], ["TopMetal1", 2598.90, 869.40], ["TopMetal1", 2598.90, 1020.60], ["TopMetal1", 2598.90, 1171.80],
    ["TopMetal1", 2598.90, 1323.00], ["TopMetal1", 2598.90, 1474.20], ["TopMetal1", 2674.50, 113.40], ["TopMetal1", 2674.50, 264.60],
    ["TopMetal1", 2674.50, 415.80], ["TopMetal1", 2674.50, 567.00], ["TopMetal1", 2674.50, 718.20], ["TopMetal1", 2674.50, 869.40],
    ["TopMetal1", 2674.50, 1020.60], ["TopMetal1", 2674.50, 1171.80], ["TopMetal1", 2674.50, 1323.00], ["TopMetal1", 2674.50, 1474.20],
    ["TopMetal1", 2750.10, 113.40], ["TopMetal1", 2750.10, 264.60], ["TopMetal1", 2750.10, 415.80], ["TopMetal1", 2750.10, 567.00],
    ["TopMetal1", 2750.10, 718.20], ["TopMetal1", 2750.10, 869.40], ["TopMetal1", 2750.10, 1020.60], ["TopMetal1", 2750.10, 1171.80],
    ["TopMetal1", 2750.10, 1323.00], ["TopMetal1", 2750.10, 1474.20], ["TopMetal1", 2825.70, 113.40], ["TopMetal1", 2825.70, 264.60],
    ["TopMetal1", 2825.70, 415.80], ["TopMetal1", 2825.70, 567.00], ["TopMetal1", 2825.70, 718.20], ["TopMetal1", 2825.70, 869.40],
    ["TopMetal1", 2825.70, 1020.60], ["TopMetal1", 2825.70, 1171.80], ["TopMetal1", 2825.70, 1323.00], ["TopMetal1", 2825.70, 1474.20],
    ["TopMetal1", 2901.30, 113.40], ["TopMetal1", 2901.30, 264.60], ["TopMetal1", 2901.30, 415.80], ["TopMetal1", 2901.30, 567.00],
    ["TopMetal1", 2901.30, 718.20], ["TopMetal1", 2901.30, 869.40], ["TopMetal1", 2901.30, 1020.60], ["TopMetal1", 2901.30, 1171.80],
    ["TopMetal1", 2901.30, 1323.00], ["TopMetal1", 2901.30, 1474.20], ["TopMetal1", 2976.90, 113.40], ["TopMetal1", 2976.90, 264.60],
    ["TopMetal1", 2976.90, 415.80], ["TopMetal1", 2976.90, 567.00], ["TopMetal1", 2976.90, 718.20], ["TopMetal1", 2976.90, 869.40],
    ["TopMetal1", 2976.90, 1020.60], ["TopMetal1", 2976.90, 1171.80], ["TopMetal1", 2976.90, 1323.00], ["TopMetal1", 2976.90, 1474.20],
    ["TopMetal1", 3052.50, 113.40], ["TopMetal1", 3052.50, 264.60], ["TopMetal1", 3052.50, 415.80], ["TopMetal1", 3052.50, 567.00],
    ["TopMetal1", 3052.50, 718.20], ["TopMetal1", 3052.50, 869.40], ["TopMetal1", 3052.50, 1020.60], ["TopMetal1", 3052.50, 1171.80],
    ["TopMetal1", 3052.50, 1323.00], ["TopMetal1", 3052.50, 1474.20], ["TopMetal1", 3128.10, 113.40], ["TopMetal1", 3128.10, 264.60],
    ["TopMetal1", 3128.10, 415.80], ["TopMetal1", 3128.10, 567.00], ["TopMetal1", 3128.10, 718.20], ["TopMetal1", 3128.10, 869.40],
    ["TopMetal1", 3128.10, 1020.60], ["TopMetal1", 3128.10, 1171.80], ["TopMetal1", 3128.10, 1323.00], ["TopMetal1", 3128.10, 1474.20],
    ["TopMetal1", 3203.70, 113.40], ["TopMetal1", 3203.70, 264.60], ["TopMetal1", 3203.70, 415.80], ["TopMetal1", 3203.70, 567.00],
    ["TopMetal1", 3203.70, 718.20], ["TopMetal1", 3203.70, 869.40], ["TopMetal1", 3203.70, 1020.60], ["TopMetal1", 3203.70, 1171.80],
    ["TopMetal1", 3203.70, 1323.00], ["TopMetal1", 3203.70, 1474.20], ["TopMetal1", 3279.30, 113.40], ["TopMetal1", 3279.30, 264.60],
    ["TopMetal1", 3279.30, 415.80], ["TopMetal1", 3279.30, 567.00], ["TopMetal1", 3279.30, 718.20], ["TopMetal1", 3279.30, 869.40],
    ["TopMetal1", 3279.30, 1020.60], ["TopMetal1", 3279.30, 1171.80], ["TopMetal1", 3279.30, 1323.00], ["TopMetal1", 3279.30, 1474.20],
]
