# Supply feed points under the bumps, written by flow/snowbell/ir.tcl
[power]
sources.VDD = [
  ["M9", 15.500, 8.560],
  ["M9", 15.500, 10.560],
  ["M9", 15.500, 12.560],
  ["M9", 15.500, 14.560],
  ["M9", 15.500, 16.560],
  ["M9", 15.500, 18.560],
  ["M9", 15.500, 20.560],
  ["M9", 15.500, 22.560],
  ["M9", 15.500, 24.560],
  ["M9", 4.700, 8.560],
  ["M9", 4.700, 10.560],
  ["M9", 4.700, 12.560],
  ["M9", 4.700, 14.560],
  ["M9", 4.700, 16.560],
  ["M9", 4.700, 18.560],
  ["M9", 4.700, 20.560],
  ["M9", 4.700, 22.560],
  ["M9", 4.700, 24.560],
  ["M9", 58.700, 8.560],
  ["M9", 58.700, 10.560],
  ["M9", 58.700, 12.560],
  ["M9", 58.700, 14.560],
  ["M9", 58.700, 16.560],
  ["M9", 58.700, 18.560],
  ["M9", 58.700, 20.560],
  ["M9", 58.700, 22.560],
  ["M9", 58.700, 24.560],
  ["M9", 47.900, 8.560],
  ["M9", 47.900, 10.560],
  ["M9", 47.900, 12.560],
  ["M9", 47.900, 14.560],
  ["M9", 47.900, 16.560],
  ["M9", 47.900, 18.560],
  ["M9", 47.900, 20.560],
  ["M9", 47.900, 22.560],
  ["M9", 47.900, 24.560],
  ["M9", 101.900, 8.560],
  ["M9", 101.900, 10.560],
  ["M9", 101.900, 12.560],
  ["M9", 101.900, 14.560],
  ["M9", 101.900, 16.560],
  ["M9", 101.900, 18.560],
  ["M9", 101.900, 20.560],
  ["M9", 101.900, 22.560],
  ["M9", 101.900, 24.560],
  ["M9", 91.100, 8.560],
  ["M9", 91.100, 10.560],
  ["M9", 91.100, 12.560],
  ["M9", 91.100, 14.560],
  ["M9", 91.100, 16.560],
  ["M9", 91.100, 18.560],
  ["M9", 91.100, 20.560],
  ["M9", 91.100, 22.560],
  ["M9", 91.100, 24.560],
  ["M9", 145.100, 8.560],
  ["M9", 145.100, 10.560],
  ["M9", 145.100, 12.560],
  ["M9", 145.100, 14.560],
  ["M9", 145.100, 16.560],
  ["M9", 145.100, 18.560],
  ["M9", 145.100, 20.560],
  ["M9", 145.100, 22.560],
  ["M9", 145.100, 24.560],
  ["M9", 134.300, 8.560],
  ["M9", 134.300, 10.560],
  ["M9", 134.300, 12.560],
  ["M9", 134.300, 14.560],
  ["M9", 134.300, 16.560],
  ["M9", 134.300, 18.560],
  ["M9", 134.300, 20.560],
  ["M9", 134.300, 22.560],
  ["M9", 134.300, 24.560],
  ["M9", 188.300, 8.560],
  ["M9", 188.300, 10.560],
  ["M9", 188.300, 12.560],
  ["M9", 188.300, 14.560],
  ["M9", 188.300, 16.560],
  ["M9", 188.300, 18.560],
  ["M9", 188.300, 20.560],
  ["M9", 188.300, 22.560],
  ["M9", 188.300, 24.560],
  ["M9", 177.500, 8.560],
  ["M9", 177.500, 10.560],
  ["M9", 177.500, 12.560],
  ["M9", 177.500, 14.560],
  ["M9", 177.500, 16.560],
  ["M9", 177.500, 18.560],
  ["M9", 177.500, 20.560],
  ["M9", 177.500, 22.560],
  ["M9", 177.500, 24.560],
  ["M9", 231.500, 8.560],
  ["M9", 231.500, 10.560],
  ["M9", 231.500, 12.560],
  ["M9", 231.500, 14.560],
  ["M9", 231.500, 16.560],
  ["M9", 231.500, 18.560],
  ["M9", 231.500, 20.560],
  ["M9", 231.500, 22.560],
  ["M9", 231.500, 24.560],
  ["M9", 220.700, 8.560],
  ["M9", 220.700, 10.560],
  ["M9", 220.700, 12.560],
  ["M9", 220.700, 14.560],
  ["M9", 220.700, 16.560],
  ["M9", 220.700, 18.560],
  ["M9", 220.700, 20.560],
  ["M9", 220.700, 22.560],
  ["M9", 220.700, 24.560],
  ["M9", 263.900, 8.560],
  ["M9", 263.900, 10.560],
  ["M9", 263.900, 12.560],
  ["M9", 263.900, 14.560],
  ["M9", 263.900, 16.560],
  ["M9", 263.900, 18.560],
  ["M9", 263.900, 20.560],
  ["M9", 263.900, 22.560],
  ["M9", 263.900, 24.560],
  ["M9", 307.100, 8.560],
  ["M9", 307.100, 10.560],
  ["M9", 307.100, 12.560],
  ["M9", 307.100, 14.560],
  ["M9", 307.100, 16.560],
  ["M9", 307.100, 18.560],
  ["M9", 307.100, 20.560],
  ["M9", 307.100, 22.560],
  ["M9", 307.100, 24.560],
  ["M9", 350.300, 8.560],
  ["M9", 350.300, 10.560],
  ["M9", 350.300, 12.560],
  ["M9", 350.300, 14.560],
  ["M9", 350.300, 16.560],
  ["M9", 350.300, 18.560],
  ["M9", 350.300, 20.560],
  ["M9", 350.300, 22.560],
  ["M9", 350.300, 24.560],
  ["M9", 393.500, 8.560],
  ["M9", 393.500, 10.560],
  ["M9", 393.500, 12.560],
  ["M9", 393.500, 14.560],
  ["M9", 393.500, 16.560],
  ["M9", 393.500, 18.560],
  ["M9", 393.500, 20.560],
  ["M9", 393.500, 22.560],
  ["M9", 393.500, 24.560],
  ["M9", 436.700, 8.560],
  ["M9", 436.700, 10.560],
  ["M9", 436.700, 12.560],
  ["M9", 436.700, 14.560],
  ["M9", 436.700, 16.560],
  ["M9", 436.700, 18.560],
  ["M9", 436.700, 20.560],
  ["M9", 436.700, 22.560],
  ["M9", 436.700, 24.560],
  ["M9", 479.900, 8.560],
  ["M9", 479.900, 10.560],
  ["M9", 479.900, 12.560],
  ["M9", 479.900, 14.560],
  ["M9", 479.900, 16.560],
  ["M9", 479.900, 18.560],
  ["M9", 479.900, 20.560],
  ["M9", 479.900, 22.560],
  ["M9", 479.900, 24.560],
  ["M9", 523.100, 8.560],
  ["M9", 523.100, 10.560],
  ["M9", 523.100, 12.560],
  ["M9", 523.100, 14.560],
  ["M9", 523.100, 16.560],
  ["M9", 523.100, 18.560],
  ["M9", 523.100, 20.560],
  ["M9", 523.100, 22.560],
  ["M9", 523.100, 24.560],
  ["M9", 566.300, 8.560],
  ["M9", 566.300, 10.560],
  ["M9", 566.300, 12.560],
  ["M9", 566.300, 14.560],
  ["M9", 566.300, 16.560],
  ["M9", 566.300, 18.560],
  ["M9", 566.300, 20.560],
  ["M9", 566.300, 22.560],
  ["M9", 566.300, 24.560],
  ["M9", 15.500, 41.680],
  ["M9", 15.500, 43.680],
  ["M9", 15.500, 45.680],
  ["M9", 15.500, 47.680],
  ["M9", 15.500, 49.680],
  ["M9", 15.500, 51.680],
  ["M9", 15.500, 53.680],
  ["M9", 15.500, 55.680],
  ["M9", 15.500, 57.680],
  ["M9", 4.700, 41.680],
  ["M9", 4.700, 43.680],
  ["M9", 4.700, 45.680],
  ["M9", 4.700, 47.680],
  ["M9", 4.700, 49.680],
  ["M9", 4.700, 51.680],
  ["M9", 4.700, 53.680],
  ["M9", 4.700, 55.680],
  ["M9", 4.700, 57.680],
  ["M9", 58.700, 41.680],
  ["M9", 58.700, 43.680],
  ["M9", 58.700, 45.680],
  ["M9", 58.700, 47.680],
  ["M9", 58.700, 49.680],
  ["M9", 58.700, 51.680],
  ["M9", 58.700, 53.680],
  ["M9", 58.700, 55.680],
  ["M9", 58.700, 57.680],
  ["M9", 47.900, 41.680],
  ["M9", 47.900, 43.680],
  ["M9", 47.900, 45.680],
  ["M9", 47.900, 47.680],
  ["M9", 47.900, 49.680],
  ["M9", 47.900, 51.680],
  ["M9", 47.900, 53.680],
  ["M9", 47.900, 55.680],
  ["M9", 47.900, 57.680],
  ["M9", 101.900, 41.680],
  ["M9", 101.900, 43.680],
  ["M9", 101.900, 45.680],
  ["M9", 101.900, 47.680],
  ["M9", 101.900, 49.680],
  ["M9", 101.900, 51.680],
  ["M9", 101.900, 53.680],
  ["M9", 101.900, 55.680],
  ["M9", 101.900, 57.680],
  ["M9", 91.100, 41.680],
  ["M9", 91.100, 43.680],
  ["M9", 91.100, 45.680],
  ["M9", 91.100, 47.680],
  ["M9", 91.100, 49.680],
  ["M9", 91.100, 51.680],
  ["M9", 91.100, 53.680],
  ["M9", 91.100, 55.680],
  ["M9", 91.100, 57.680],
  ["M9", 145.100, 41.680],
  ["M9", 145.100, 43.680],
  ["M9", 145.100, 45.680],
  ["M9", 145.100, 47.680],
  ["M9", 145.100, 49.680],
  ["M9", 145.100, 51.680],
  ["M9", 145.100, 53.680],
  ["M9", 145.100, 55.680],
  ["M9", 145.100, 57.680],
  ["M9", 134.300, 41.680],
  ["M9", 134.300, 43.680],
  ["M9", 134.300, 45.680],
  ["M9", 134.300, 47.680],
  ["M9", 134.300, 49.680],
  ["M9", 134.300, 51.680],
  ["M9", 134.300, 53.680],
  ["M9", 134.300, 55.680],
  ["M9", 134.300, 57.680],
  ["M9", 188.300, 41.680],
  ["M9", 188.300, 43.680],
  ["M9", 188.300, 45.680],
  ["M9", 188.300, 47.680],
  ["M9", 188.300, 49.680],
  ["M9", 188.300, 51.680],
  ["M9", 188.300, 53.680],
  ["M9", 188.300, 55.680],
  ["M9", 188.300, 57.680],
  ["M9", 177.500, 41.680],
  ["M9", 177.500, 43.680],
  ["M9", 177.500, 45.680],
  ["M9", 177.500, 47.680],
  ["M9", 177.500, 49.680],
  ["M9", 177.500, 51.680],
  ["M9", 177.500, 53.680],
  ["M9", 177.500, 55.680],
  ["M9", 177.500, 57.680],
  ["M9", 231.500, 41.680],
  ["M9", 231.500, 43.680],
  ["M9", 231.500, 45.680],
  ["M9", 231.500, 47.680],
  ["M9", 231.500, 49.680],
  ["M9", 231.500, 51.680],
  ["M9", 231.500, 53.680],
  ["M9", 231.500, 55.680],
  ["M9", 231.500, 57.680],
  ["M9", 220.700, 41.680],
  ["M9", 220.700, 43.680],
  ["M9", 220.700, 45.680],
  ["M9", 220.700, 47.680],
  ["M9", 220.700, 49.680],
  ["M9", 220.700, 51.680],
  ["M9", 220.700, 53.680],
  ["M9", 220.700, 55.680],
  ["M9", 220.700, 57.680],
  ["M9", 263.900, 41.680],
  ["M9", 263.900, 43.680],
  ["M9", 263.900, 45.680],
  ["M9", 263.900, 47.680],
  ["M9", 263.900, 49.680],
  ["M9", 263.900, 51.680],
  ["M9", 263.900, 53.680],
  ["M9", 263.900, 55.680],
  ["M9", 263.900, 57.680],
  ["M9", 307.100, 41.680],
  ["M9", 307.100, 43.680],
  ["M9", 307.100, 45.680],
  ["M9", 307.100, 47.680],
  ["M9", 307.100, 49.680],
  ["M9", 307.100, 51.680],
  ["M9", 307.100, 53.680],
  ["M9", 307.100, 55.680],
  ["M9", 307.100, 57.680],
  ["M9", 350.300, 41.680],
  ["M9", 350.300, 43.680],
  ["M9", 350.300, 45.680],
  ["M9", 350.300, 47.680],
  ["M9", 350.300, 49.680],
  ["M9", 350.300, 51.680],
  ["M9", 350.300, 53.680],
  ["M9", 350.300, 55.680],
  ["M9", 350.300, 57.680],
  ["M9", 393.500, 41.680],
  ["M9", 393.500, 43.680],
  ["M9", 393.500, 45.680],
  ["M9", 393.500, 47.680],
  ["M9", 393.500, 49.680],
  ["M9", 393.500, 51.680],
  ["M9", 393.500, 53.680],
  ["M9", 393.500, 55.680],
  ["M9", 393.500, 57.680],
  ["M9", 436.700, 41.680],
  ["M9", 436.700, 43.680],
  ["M9", 436.700, 45.680],
  ["M9", 436.700, 47.680],
  ["M9", 436.700, 49.680],
  ["M9", 436.700, 51.680],
  ["M9", 436.700, 53.680],
  ["M9", 436.700, 55.680],
  ["M9", 436.700, 57.680],
  ["M9", 479.900, 41.680],
  ["M9", 479.900, 43.680],
  ["M9", 479.900, 45.680],
  ["M9", 479.900, 47.680],
  ["M9", 479.900, 49.680],
  ["M9", 479.900, 51.680],
  ["M9", 479.900, 53.680],
  ["M9", 479.900, 55.680],
  ["M9", 479.900, 57.680],
  ["M9", 523.100, 41.680],
  ["M9", 523.100, 43.680],
  ["M9", 523.100, 45.680],
  ["M9", 523.100, 47.680],
  ["M9", 523.100, 49.680],
  ["M9", 523.100, 51.680],
  ["M9", 523.100, 53.680],
  ["M9", 523.100, 55.680],
  ["M9", 523.100, 57.680],
  ["M9", 566.300, 41.680],
  ["M9", 566.300, 43.680],
  ["M9", 566.300, 45.680],
  ["M9", 566.300, 47.680],
  ["M9", 566.300, 49.680],
  ["M9", 566.300, 51.680],
  ["M9", 566.300, 53.680],
  ["M9", 566.300, 55.680],
  ["M9", 566.300, 57.680],
  ["M9", 15.500, 74.800],
  ["M9", 15.500, 76.800],
  ["M9", 15.500, 78.800],
  ["M9", 15.500, 80.800],
  ["M9", 15.500, 82.800],
  ["M9", 15.500, 84.800],
  ["M9", 15.500, 86.800],
  ["M9", 15.500, 88.800],
  ["M9", 15.500, 90.800],
  ["M9", 4.700, 74.800],
  ["M9", 4.700, 76.800],
  ["M9", 4.700, 78.800],
  ["M9", 4.700, 80.800],
  ["M9", 4.700, 82.800],
  ["M9", 4.700, 84.800],
  ["M9", 4.700, 86.800],
  ["M9", 4.700, 88.800],
  ["M9", 4.700, 90.800],
  ["M9", 58.700, 74.800],
  ["M9", 58.700, 76.800],
  ["M9", 58.700, 78.800],
  ["M9", 58.700, 80.800],
  ["M9", 58.700, 82.800],
  ["M9", 58.700, 84.800],
  ["M9", 58.700, 86.800],
  ["M9", 58.700, 88.800],
  ["M9", 58.700, 90.800],
  ["M9", 47.900, 74.800],
  ["M9", 47.900, 76.800],
  ["M9", 47.900, 78.800],
  ["M9", 47.900, 80.800],
  ["M9", 47.900, 82.800],
  ["M9", 47.900, 84.800],
  ["M9", 47.900, 86.800],
  ["M9", 47.900, 88.800],
  ["M9", 47.900, 90.800],
  ["M9", 101.900, 74.800],
  ["M9", 101.900, 76.800],
  ["M9", 101.900, 78.800],
  ["M9", 101.900, 80.800],
  ["M9", 101.900, 82.800],
  ["M9", 101.900, 84.800],
  ["M9", 101.900, 86.800],
  ["M9", 101.900, 88.800],
  ["M9", 101.900, 90.800],
  ["M9", 91.100, 74.800],
  ["M9", 91.100, 76.800],
  ["M9", 91.100, 78.800],
  ["M9", 91.100, 80.800],
  ["M9", 91.100, 82.800],
  ["M9", 91.100, 84.800],
  ["M9", 91.100, 86.800],
  ["M9", 91.100, 88.800],
  ["M9", 91.100, 90.800],
  ["M9", 145.100, 74.800],
  ["M9", 145.100, 76.800],
  ["M9", 145.100, 78.800],
  ["M9", 145.100, 80.800],
  ["M9", 145.100, 82.800],
  ["M9", 145.100, 84.800],
  ["M9", 145.100, 86.800],
  ["M9", 145.100, 88.800],
  ["M9", 145.100, 90.800],
  ["M9", 134.300, 74.800],
  ["M9", 134.300, 76.800],
  ["M9", 134.300, 78.800],
  ["M9", 134.300, 80.800],
  ["M9", 134.300, 82.800],
  ["M9", 134.300, 84.800],
  ["M9", 134.300, 86.800],
  ["M9", 134.300, 88.800],
  ["M9", 134.300, 90.800],
  ["M9", 188.300, 74.800],
  ["M9", 188.300, 76.800],
  ["M9", 188.300, 78.800],
  ["M9", 188.300, 80.800],
  ["M9", 188.300, 82.800],
  ["M9", 188.300, 84.800],
  ["M9", 188.300, 86.800],
  ["M9", 188.300, 88.800],
  ["M9", 188.300, 90.800],
  ["M9", 177.500, 74.800],
  ["M9", 177.500, 76.800],
  ["M9", 177.500, 78.800],
  ["M9", 177.500, 80.800],
  ["M9", 177.500, 82.800],
  ["M9", 177.500, 84.800],
  ["M9", 177.500, 86.800],
  ["M9", 177.500, 88.800],
  ["M9", 177.500, 90.800],
  ["M9", 231.500, 74.800],
  ["M9", 231.500, 76.800],
  ["M9", 231.500, 78.800],
  ["M9", 231.500, 80.800],
  ["M9", 231.500, 82.800],
  ["M9", 231.500, 84.800],
  ["M9", 231.500, 86.800],
  ["M9", 231.500, 88.800],
  ["M9", 231.500, 90.800],
  ["M9", 220.700, 74.800],
  ["M9", 220.700, 76.800],
  ["M9", 220.700, 78.800],
  ["M9", 220.700, 80.800],
  ["M9", 220.700, 82.800],
  ["M9", 220.700, 84.800],
  ["M9", 220.700, 86.800],
  ["M9", 220.700, 88.800],
  ["M9", 220.700, 90.800],
  ["M9", 263.900, 74.800],
  ["M9", 263.900, 76.800],
  ["M9", 263.900, 78.800],
  ["M9", 263.900, 80.800],
  ["M9", 263.900, 82.800],
  ["M9", 263.900, 84.800],
  ["M9", 263.900, 86.800],
  ["M9", 263.900, 88.800],
  ["M9", 263.900, 90.800],
  ["M9", 307.100, 74.800],
  ["M9", 307.100, 76.800],
  ["M9", 307.100, 78.800],
  ["M9", 307.100, 80.800],
  ["M9", 307.100, 82.800],
  ["M9", 307.100, 84.800],
  ["M9", 307.100, 86.800],
  ["M9", 307.100, 88.800],
  ["M9", 307.100, 90.800],
  ["M9", 350.300, 74.800],
  ["M9", 350.300, 76.800],
  ["M9", 350.300, 78.800],
  ["M9", 350.300, 80.800],
  ["M9", 350.300, 82.800],
  ["M9", 350.300, 84.800],
  ["M9", 350.300, 86.800],
  ["M9", 350.300, 88.800],
  ["M9", 350.300, 90.800],
  ["M9", 393.500, 74.800],
  ["M9", 393.500, 76.800],
  ["M9", 393.500, 78.800],
  ["M9", 393.500, 80.800],
  ["M9", 393.500, 82.800],
  ["M9", 393.500, 84.800],
  ["M9", 393.500, 86.800],
  ["M9", 393.500, 88.800],
  ["M9", 393.500, 90.800],
  ["M9", 436.700, 74.800],
  ["M9", 436.700, 76.800],
  ["M9", 436.700, 78.800],
  ["M9", 436.700, 80.800],
  ["M9", 436.700, 82.800],
  ["M9", 436.700, 84.800],
  ["M9", 436.700, 86.800],
  ["M9", 436.700, 88.800],
  ["M9", 436.700, 90.800],
  ["M9", 479.900, 74.800],
  ["M9", 479.900, 76.800],
  ["M9", 479.900, 78.800],
  ["M9", 479.900, 80.800],
  ["M9", 479.900, 82.800],
  ["M9", 479.900, 84.800],
  ["M9", 479.900, 86.800],
  ["M9", 479.900, 88.800],
  ["M9", 479.900, 90.800],
  ["M9", 523.100, 74.800],
  ["M9", 523.100, 76.800],
  ["M9", 523.100, 78.800],
  ["M9", 523.100, 80.800],
  ["M9", 523.100, 82.800],
  ["M9", 523.100, 84.800],
  ["M9", 523.100, 86.800],
  ["M9", 523.100, 88.800],
  ["M9", 523.100, 90.800],
  ["M9", 566.300, 74.800],
  ["M9", 566.300, 76.800],
  ["M9", 566.300, 78.800],
  ["M9", 566.300, 80.800],
  ["M9", 566.300, 82.800],
  ["M9", 566.300, 84.800],
  ["M9", 566.300, 86.800],
  ["M9", 566.300, 88.800],
  ["M9", 566.300, 90.800],
]
sources.VSS = [
  ["M9", 35.100, 8.560],
  ["M9", 35.100, 10.560],
  ["M9", 35.100, 12.560],
  ["M9", 35.100, 14.560],
  ["M9", 35.100, 16.560],
  ["M9", 35.100, 18.560],
  ["M9", 35.100, 20.560],
  ["M9", 35.100, 22.560],
  ["M9", 35.100, 24.560],
  ["M9", 24.300, 8.560],
  ["M9", 24.300, 10.560],
  ["M9", 24.300, 12.560],
  ["M9", 24.300, 14.560],
  ["M9", 24.300, 16.560],
  ["M9", 24.300, 18.560],
  ["M9", 24.300, 20.560],
  ["M9", 24.300, 22.560],
  ["M9", 24.300, 24.560],
  ["M9", 78.300, 8.560],
  ["M9", 78.300, 10.560],
  ["M9", 78.300, 12.560],
  ["M9", 78.300, 14.560],
  ["M9", 78.300, 16.560],
  ["M9", 78.300, 18.560],
  ["M9", 78.300, 20.560],
  ["M9", 78.300, 22.560],
  ["M9", 78.300, 24.560],
  ["M9", 67.500, 8.560],
  ["M9", 67.500, 10.560],
  ["M9", 67.500, 12.560],
  ["M9", 67.500, 14.560],
  ["M9", 67.500, 16.560],
  ["M9", 67.500, 18.560],
  ["M9", 67.500, 20.560],
  ["M9", 67.500, 22.560],
  ["M9", 67.500, 24.560],
  ["M9", 121.500, 8.560],
  ["M9", 121.500, 10.560],
  ["M9", 121.500, 12.560],
  ["M9", 121.500, 14.560],
  ["M9", 121.500, 16.560],
  ["M9", 121.500, 18.560],
  ["M9", 121.500, 20.560],
  ["M9", 121.500, 22.560],
  ["M9", 121.500, 24.560],
  ["M9", 110.700, 8.560],
  ["M9", 110.700, 10.560],
  ["M9", 110.700, 12.560],
  ["M9", 110.700, 14.560],
  ["M9", 110.700, 16.560],
  ["M9", 110.700, 18.560],
  ["M9", 110.700, 20.560],
  ["M9", 110.700, 22.560],
  ["M9", 110.700, 24.560],
  ["M9", 164.700, 8.560],
  ["M9", 164.700, 10.560],
  ["M9", 164.700, 12.560],
  ["M9", 164.700, 14.560],
  ["M9", 164.700, 16.560],
  ["M9", 164.700, 18.560],
  ["M9", 164.700, 20.560],
  ["M9", 164.700, 22.560],
  ["M9", 164.700, 24.560],
  ["M9", 153.900, 8.560],
  ["M9", 153.900, 10.560],
  ["M9", 153.900, 12.560],
  ["M9", 153.900, 14.560],
  ["M9", 153.900, 16.560],
  ["M9", 153.900, 18.560],
  ["M9", 153.900, 20.560],
  ["M9", 153.900, 22.560],
  ["M9", 153.900, 24.560],
  ["M9", 207.900, 8.560],
  ["M9", 207.900, 10.560],
  ["M9", 207.900, 12.560],
  ["M9", 207.900, 14.560],
  ["M9", 207.900, 16.560],
  ["M9", 207.900, 18.560],
  ["M9", 207.900, 20.560],
  ["M9", 207.900, 22.560],
  ["M9", 207.900, 24.560],
  ["M9", 197.100, 8.560],
  ["M9", 197.100, 10.560],
  ["M9", 197.100, 12.560],
  ["M9", 197.100, 14.560],
  ["M9", 197.100, 16.560],
  ["M9", 197.100, 18.560],
  ["M9", 197.100, 20.560],
  ["M9", 197.100, 22.560],
  ["M9", 197.100, 24.560],
  ["M9", 251.100, 8.560],
  ["M9", 251.100, 10.560],
  ["M9", 251.100, 12.560],
  ["M9", 251.100, 14.560],
  ["M9", 251.100, 16.560],
  ["M9", 251.100, 18.560],
  ["M9", 251.100, 20.560],
  ["M9", 251.100, 22.560],
  ["M9", 251.100, 24.560],
  ["M9", 240.300, 8.560],
  ["M9", 240.300, 10.560],
  ["M9", 240.300, 12.560],
  ["M9", 240.300, 14.560],
  ["M9", 240.300, 16.560],
  ["M9", 240.300, 18.560],
  ["M9", 240.300, 20.560],
  ["M9", 240.300, 22.560],
  ["M9", 240.300, 24.560],
  ["M9", 294.300, 8.560],
  ["M9", 294.300, 10.560],
  ["M9", 294.300, 12.560],
  ["M9", 294.300, 14.560],
  ["M9", 294.300, 16.560],
  ["M9", 294.300, 18.560],
  ["M9", 294.300, 20.560],
  ["M9", 294.300, 22.560],
  ["M9", 294.300, 24.560],
  ["M9", 283.500, 8.560],
  ["M9", 283.500, 10.560],
  ["M9", 283.500, 12.560],
  ["M9", 283.500, 14.560],
  ["M9", 283.500, 16.560],
  ["M9", 283.500, 18.560],
  ["M9", 283.500, 20.560],
  ["M9", 283.500, 22.560],
  ["M9", 283.500, 24.560],
  ["M9", 337.500, 8.560],
  ["M9", 337.500, 10.560],
  ["M9", 337.500, 12.560],
  ["M9", 337.500, 14.560],
  ["M9", 337.500, 16.560],
  ["M9", 337.500, 18.560],
  ["M9", 337.500, 20.560],
  ["M9", 337.500, 22.560],
  ["M9", 337.500, 24.560],
  ["M9", 326.700, 8.560],
  ["M9", 326.700, 10.560],
  ["M9", 326.700, 12.560],
  ["M9", 326.700, 14.560],
  ["M9", 326.700, 16.560],
  ["M9", 326.700, 18.560],
  ["M9", 326.700, 20.560],
  ["M9", 326.700, 22.560],
  ["M9", 326.700, 24.560],
  ["M9", 369.900, 8.560],
  ["M9", 369.900, 10.560],
  ["M9", 369.900, 12.560],
  ["M9", 369.900, 14.560],
  ["M9", 369.900, 16.560],
  ["M9", 369.900, 18.560],
  ["M9", 369.900, 20.560],
  ["M9", 369.900, 22.560],
  ["M9", 369.900, 24.560],
  ["M9", 413.100, 8.560],
  ["M9", 413.100, 10.560],
  ["M9", 413.100, 12.560],
  ["M9", 413.100, 14.560],
  ["M9", 413.100, 16.560],
  ["M9", 413.100, 18.560],
  ["M9", 413.100, 20.560],
  ["M9", 413.100, 22.560],
  ["M9", 413.100, 24.560],
  ["M9", 456.300, 8.560],
  ["M9", 456.300, 10.560],
  ["M9", 456.300, 12.560],
  ["M9", 456.300, 14.560],
  ["M9", 456.300, 16.560],
  ["M9", 456.300, 18.560],
  ["M9", 456.300, 20.560],
  ["M9", 456.300, 22.560],
  ["M9", 456.300, 24.560],
  ["M9", 499.500, 8.560],
  ["M9", 499.500, 10.560],
  ["M9", 499.500, 12.560],
  ["M9", 499.500, 14.560],
  ["M9", 499.500, 16.560],
  ["M9", 499.500, 18.560],
  ["M9", 499.500, 20.560],
  ["M9", 499.500, 22.560],
  ["M9", 499.500, 24.560],
  ["M9", 542.700, 8.560],
  ["M9", 542.700, 10.560],
  ["M9", 542.700, 12.560],
  ["M9", 542.700, 14.560],
  ["M9", 542.700, 16.560],
  ["M9", 542.700, 18.560],
  ["M9", 542.700, 20.560],
  ["M9", 542.700, 22.560],
  ["M9", 542.700, 24.560],
  ["M9", 585.900, 8.560],
  ["M9", 585.900, 10.560],
  ["M9", 585.900, 12.560],
  ["M9", 585.900, 14.560],
  ["M9", 585.900, 16.560],
  ["M9", 585.900, 18.560],
  ["M9", 585.900, 20.560],
  ["M9", 585.900, 22.560],
  ["M9", 585.900, 24.560],
  ["M9", 35.100, 41.680],
  ["M9", 35.100, 43.680],
  ["M9", 35.100, 45.680],
  ["M9", 35.100, 47.680],
  ["M9", 35.100, 49.680],
  ["M9", 35.100, 51.680],
  ["M9", 35.100, 53.680],
  ["M9", 35.100, 55.680],
  ["M9", 35.100, 57.680],
  ["M9", 24.300, 41.680],
  ["M9", 24.300, 43.680],
  ["M9", 24.300, 45.680],
  ["M9", 24.300, 47.680],
  ["M9", 24.300, 49.680],
  ["M9", 24.300, 51.680],
  ["M9", 24.300, 53.680],
  ["M9", 24.300, 55.680],
  ["M9", 24.300, 57.680],
  ["M9", 78.300, 41.680],
  ["M9", 78.300, 43.680],
  ["M9", 78.300, 45.680],
  ["M9", 78.300, 47.680],
  ["M9", 78.300, 49.680],
  ["M9", 78.300, 51.680],
  ["M9", 78.300, 53.680],
  ["M9", 78.300, 55.680],
  ["M9", 78.300, 57.680],
  ["M9", 67.500, 41.680],
  ["M9", 67.500, 43.680],
  ["M9", 67.500, 45.680],
  ["M9", 67.500, 47.680],
  ["M9", 67.500, 49.680],
  ["M9", 67.500, 51.680],
  ["M9", 67.500, 53.680],
  ["M9", 67.500, 55.680],
  ["M9", 67.500, 57.680],
  ["M9", 121.500, 41.680],
  ["M9", 121.500, 43.680],
  ["M9", 121.500, 45.680],
  ["M9", 121.500, 47.680],
  ["M9", 121.500, 49.680],
  ["M9", 121.500, 51.680],
  ["M9", 121.500, 53.680],
  ["M9", 121.500, 55.680],
  ["M9", 121.500, 57.680],
  ["M9", 110.700, 41.680],
  ["M9", 110.700, 43.680],
  ["M9", 110.700, 45.680],
  ["M9", 110.700, 47.680],
  ["M9", 110.700, 49.680],
  ["M9", 110.700, 51.680],
  ["M9", 110.700, 53.680],
  ["M9", 110.700, 55.680],
  ["M9", 110.700, 57.680],
  ["M9", 164.700, 41.680],
  ["M9", 164.700, 43.680],
  ["M9", 164.700, 45.680],
  ["M9", 164.700, 47.680],
  ["M9", 164.700, 49.680],
  ["M9", 164.700, 51.680],
  ["M9", 164.700, 53.680],
  ["M9", 164.700, 55.680],
  ["M9", 164.700, 57.680],
  ["M9", 153.900, 41.680],
  ["M9", 153.900, 43.680],
  ["M9", 153.900, 45.680],
  ["M9", 153.900, 47.680],
  ["M9", 153.900, 49.680],
  ["M9", 153.900, 51.680],
  ["M9", 153.900, 53.680],
  ["M9", 153.900, 55.680],
  ["M9", 153.900, 57.680],
  ["M9", 207.900, 41.680],
  ["M9", 207.900, 43.680],
  ["M9", 207.900, 45.680],
  ["M9", 207.900, 47.680],
  ["M9", 207.900, 49.680],
  ["M9", 207.900, 51.680],
  ["M9", 207.900, 53.680],
  ["M9", 207.900, 55.680],
  ["M9", 207.900, 57.680],
  ["M9", 197.100, 41.680],
  ["M9", 197.100, 43.680],
  ["M9", 197.100, 45.680],
  ["M9", 197.100, 47.680],
  ["M9", 197.100, 49.680],
  ["M9", 197.100, 51.680],
  ["M9", 197.100, 53.680],
  ["M9", 197.100, 55.680],
  ["M9", 197.100, 57.680],
  ["M9", 251.100, 41.680],
  ["M9", 251.100, 43.680],
  ["M9", 251.100, 45.680],
  ["M9", 251.100, 47.680],
  ["M9", 251.100, 49.680],
  ["M9", 251.100, 51.680],
  ["M9", 251.100, 53.680],
  ["M9", 251.100, 55.680],
  ["M9", 251.100, 57.680],
  ["M9", 240.300, 41.680],
  ["M9", 240.300, 43.680],
  ["M9", 240.300, 45.680],
  ["M9", 240.300, 47.680],
  ["M9", 240.300, 49.680],
  ["M9", 240.300, 51.680],
  ["M9", 240.300, 53.680],
  ["M9", 240.300, 55.680],
  ["M9", 240.300, 57.680],
  ["M9", 294.300, 41.680],
  ["M9", 294.300, 43.680],
  ["M9", 294.300, 45.680],
  ["M9", 294.300, 47.680],
  ["M9", 294.300, 49.680],
  ["M9", 294.300, 51.680],
  ["M9", 294.300, 53.680],
  ["M9", 294.300, 55.680],
  ["M9", 294.300, 57.680],
  ["M9", 283.500, 41.680],
  ["M9", 283.500, 43.680],
  ["M9", 283.500, 45.680],
  ["M9", 283.500, 47.680],
  ["M9", 283.500, 49.680],
  ["M9", 283.500, 51.680],
  ["M9", 283.500, 53.680],
  ["M9", 283.500, 55.680],
  ["M9", 283.500, 57.680],
  ["M9", 337.500, 41.680],
  ["M9", 337.500, 43.680],
  ["M9", 337.500, 45.680],
  ["M9", 337.500, 47.680],
  ["M9", 337.500, 49.680],
  ["M9", 337.500, 51.680],
  ["M9", 337.500, 53.680],
  ["M9", 337.500, 55.680],
  ["M9", 337.500, 57.680],
  ["M9", 326.700, 41.680],
  ["M9", 326.700, 43.680],
  ["M9", 326.700, 45.680],
  ["M9", 326.700, 47.680],
  ["M9", 326.700, 49.680],
  ["M9", 326.700, 51.680],
  ["M9", 326.700, 53.680],
  ["M9", 326.700, 55.680],
  ["M9", 326.700, 57.680],
  ["M9", 369.900, 41.680],
  ["M9", 369.900, 43.680],
  ["M9", 369.900, 45.680],
  ["M9", 369.900, 47.680],
  ["M9", 369.900, 49.680],
  ["M9", 369.900, 51.680],
  ["M9", 369.900, 53.680],
  ["M9", 369.900, 55.680],
  ["M9", 369.900, 57.680],
  ["M9", 413.100, 41.680],
  ["M9", 413.100, 43.680],
  ["M9", 413.100, 45.680],
  ["M9", 413.100, 47.680],
  ["M9", 413.100, 49.680],
  ["M9", 413.100, 51.680],
  ["M9", 413.100, 53.680],
  ["M9", 413.100, 55.680],
  ["M9", 413.100, 57.680],
  ["M9", 456.300, 41.680],
  ["M9", 456.300, 43.680],
  ["M9", 456.300, 45.680],
  ["M9", 456.300, 47.680],
  ["M9", 456.300, 49.680],
  ["M9", 456.300, 51.680],
  ["M9", 456.300, 53.680],
  ["M9", 456.300, 55.680],
  ["M9", 456.300, 57.680],
  ["M9", 499.500, 41.680],
  ["M9", 499.500, 43.680],
  ["M9", 499.500, 45.680],
  ["M9", 499.500, 47.680],
  ["M9", 499.500, 49.680],
  ["M9", 499.500, 51.680],
  ["M9", 499.500, 53.680],
  ["M9", 499.500, 55.680],
  ["M9", 499.500, 57.680],
  ["M9", 542.700, 41.680],
  ["M9", 542.700, 43.680],
  ["M9", 542.700, 45.680],
  ["M9", 542.700, 47.680],
  ["M9", 542.700, 49.680],
  ["M9", 542.700, 51.680],
  ["M9", 542.700, 53.680],
  ["M9", 542.700, 55.680],
  ["M9", 542.700, 57.680],
  ["M9", 585.900, 41.680],
  ["M9", 585.900, 43.680],
  ["M9", 585.900, 45.680],
  ["M9", 585.900, 47.680],
  ["M9", 585.900, 49.680],
  ["M9", 585.900, 51.680],
  ["M9", 585.900, 53.680],
  ["M9", 585.900, 55.680],
  ["M9", 585.900, 57.680],
  ["M9", 35.100, 74.800],
  ["M9", 35.100, 76.800],
  ["M9", 35.100, 78.800],
  ["M9", 35.100, 80.800],
  ["M9", 35.100, 82.800],
  ["M9", 35.100, 84.800],
  ["M9", 35.100, 86.800],
  ["M9", 35.100, 88.800],
  ["M9", 35.100, 90.800],
  ["M9", 24.300, 74.800],
  ["M9", 24.300, 76.800],
  ["M9", 24.300, 78.800],
  ["M9", 24.300, 80.800],
  ["M9", 24.300, 82.800],
  ["M9", 24.300, 84.800],
  ["M9", 24.300, 86.800],
  ["M9", 24.300, 88.800],
  ["M9", 24.300, 90.800],
  ["M9", 78.300, 74.800],
  ["M9", 78.300, 76.800],
  ["M9", 78.300, 78.800],
  ["M9", 78.300, 80.800],
  ["M9", 78.300, 82.800],
  ["M9", 78.300, 84.800],
  ["M9", 78.300, 86.800],
  ["M9", 78.300, 88.800],
  ["M9", 78.300, 90.800],
  ["M9", 67.500, 74.800],
  ["M9", 67.500, 76.800],
  ["M9", 67.500, 78.800],
  ["M9", 67.500, 80.800],
  ["M9", 67.500, 82.800],
  ["M9", 67.500, 84.800],
  ["M9", 67.500, 86.800],
  ["M9", 67.500, 88.800],
  ["M9", 67.500, 90.800],
  ["M9", 121.500, 74.800],
  ["M9", 121.500, 76.800],
  ["M9", 121.500, 78.800],
  ["M9", 121.500, 80.800],
  ["M9", 121.500, 82.800],
  ["M9", 121.500, 84.800],
  ["M9", 121.500, 86.800],
  ["M9", 121.500, 88.800],
  ["M9", 121.500, 90.800],
  ["M9", 110.700, 74.800],
  ["M9", 110.700, 76.800],
  ["M9", 110.700, 78.800],
  ["M9", 110.700, 80.800],
  ["M9", 110.700, 82.800],
  ["M9", 110.700, 84.800],
  ["M9", 110.700, 86.800],
  ["M9", 110.700, 88.800],
  ["M9", 110.700, 90.800],
  ["M9", 164.700, 74.800],
  ["M9", 164.700, 76.800],
  ["M9", 164.700, 78.800],
  ["M9", 164.700, 80.800],
  ["M9", 164.700, 82.800],
  ["M9", 164.700, 84.800],
  ["M9", 164.700, 86.800],
  ["M9", 164.700, 88.800],
  ["M9", 164.700, 90.800],
  ["M9", 153.900, 74.800],
  ["M9", 153.900, 76.800],
  ["M9", 153.900, 78.800],
  ["M9", 153.900, 80.800],
  ["M9", 153.900, 82.800],
  ["M9", 153.900, 84.800],
  ["M9", 153.900, 86.800],
  ["M9", 153.900, 88.800],
  ["M9", 153.900, 90.800],
  ["M9", 207.900, 74.800],
  ["M9", 207.900, 76.800],
  ["M9", 207.900, 78.800],
  ["M9", 207.900, 80.800],
  ["M9", 207.900, 82.800],
  ["M9", 207.900, 84.800],
  ["M9", 207.900, 86.800],
  ["M9", 207.900, 88.800],
  ["M9", 207.900, 90.800],
  ["M9", 197.100, 74.800],
  ["M9", 197.100, 76.800],
  ["M9", 197.100, 78.800],
  ["M9", 197.100, 80.800],
  ["M9", 197.100, 82.800],
  ["M9", 197.100, 84.800],
  ["M9", 197.100, 86.800],
  ["M9", 197.100, 88.800],
  ["M9", 197.100, 90.800],
  ["M9", 251.100, 74.800],
  ["M9", 251.100, 76.800],
  ["M9", 251.100, 78.800],
  ["M9", 251.100, 80.800],
  ["M9", 251.100, 82.800],
  ["M9", 251.100, 84.800],
  ["M9", 251.100, 86.800],
  ["M9", 251.100, 88.800],
  ["M9", 251.100, 90.800],
  ["M9", 240.300, 74.800],
  ["M9", 240.300, 76.800],
  ["M9", 240.300, 78.800],
  ["M9", 240.300, 80.800],
  ["M9", 240.300, 82.800],
  ["M9", 240.300, 84.800],
  ["M9", 240.300, 86.800],
  ["M9", 240.300, 88.800],
  ["M9", 240.300, 90.800],
  ["M9", 294.300, 74.800],
  ["M9", 294.300, 76.800],
  ["M9", 294.300, 78.800],
  ["M9", 294.300, 80.800],
  ["M9", 294.300, 82.800],
  ["M9", 294.300, 84.800],
  ["M9", 294.300, 86.800],
  ["M9", 294.300, 88.800],
  ["M9", 294.300, 90.800],
  ["M9", 283.500, 74.800],
  ["M9", 283.500, 76.800],
  ["M9", 283.500, 78.800],
  ["M9", 283.500, 80.800],
  ["M9", 283.500, 82.800],
  ["M9", 283.500, 84.800],
  ["M9", 283.500, 86.800],
  ["M9", 283.500, 88.800],
  ["M9", 283.500, 90.800],
  ["M9", 337.500, 74.800],
  ["M9", 337.500, 76.800],
  ["M9", 337.500, 78.800],
  ["M9", 337.500, 80.800],
  ["M9", 337.500, 82.800],
  ["M9", 337.500, 84.800],
  ["M9", 337.500, 86.800],
  ["M9", 337.500, 88.800],
  ["M9", 337.500, 90.800],
  ["M9", 326.700, 74.800],
  ["M9", 326.700, 76.800],
  ["M9", 326.700, 78.800],
  ["M9", 326.700, 80.800],
  ["M9", 326.700, 82.800],
  ["M9", 326.700, 84.800],
  ["M9", 326.700, 86.800],
  ["M9", 326.700, 88.800],
  ["M9", 326.700, 90.800],
  ["M9", 369.900, 74.800],
  ["M9", 369.900, 76.800],
  ["M9", 369.900, 78.800],
  ["M9", 369.900, 80.800],
  ["M9", 369.900, 82.800],
  ["M9", 369.900, 84.800],
  ["M9", 369.900, 86.800],
  ["M9", 369.900, 88.800],
  ["M9", 369.900, 90.800],
  ["M9", 413.100, 74.800],
  ["M9", 413.100, 76.800],
  ["M9", 413.100, 78.800],
  ["M9", 413.100, 80.800],
  ["M9", 413.100, 82.800],
  ["M9", 413.100, 84.800],
  ["M9", 413.100, 86.800],
  ["M9", 413.100, 88.800],
  ["M9", 413.100, 90.800],
  ["M9", 456.300, 74.800],
  ["M9", 456.300, 76.800],
  ["M9", 456.300, 78.800],
  ["M9", 456.300, 80.800],
  ["M9", 456.300, 82.800],
  ["M9", 456.300, 84.800],
  ["M9", 456.300, 86.800],
  ["M9", 456.300, 88.800],
  ["M9", 456.300, 90.800],
  ["M9", 499.500, 74.800],
  ["M9", 499.500, 76.800],
  ["M9", 499.500, 78.800],
  ["M9", 499.500, 80.800],
  ["M9", 499.500, 82.800],
  ["M9", 499.500, 84.800],
  ["M9", 499.500, 86.800],
  ["M9", 499.500, 88.800],
  ["M9", 499.500, 90.800],
  ["M9", 542.700, 74.800],
  ["M9", 542.700, 76.800],
  ["M9", 542.700, 78.800],
  ["M9", 542.700, 80.800],
  ["M9", 542.700, 82.800],
  ["M9", 542.700, 84.800],
  ["M9", 542.700, 86.800],
  ["M9", 542.700, 88.800],
  ["M9", 542.700, 90.800],
  ["M9", 585.900, 74.800],
  ["M9", 585.900, 76.800],
  ["M9", 585.900, 78.800],
  ["M9", 585.900, 80.800],
  ["M9", 585.900, 82.800],
  ["M9", 585.900, 84.800],
  ["M9", 585.900, 86.800],
  ["M9", 585.900, 88.800],
  ["M9", 585.900, 90.800],
]
