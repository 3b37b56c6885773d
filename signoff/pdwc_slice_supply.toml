# ---------------------------------------------------------------------------
# pdwc_slice_supply.toml    Slice supply points under the top's M7
# ---------------------------------------------------------------------------
# Written by flow/slice/supply_points.py from build/pdwc_slice/floorplan.def:
# M7 straps every 10.8 um, the first VDD one at x = 2.0 um
# and the first VSS one at x = 7.4 um.

[power.sources]
VDD = [
  ["M6", 2.000, 0.783],
  ["M6", 12.800, 0.783],
  ["M6", 23.600, 0.783],
  ["M6", 34.400, 0.783],
  ["M6", 45.200, 0.783],
  ["M6", 56.000, 0.783],
  ["M6", 66.800, 0.783],
  ["M6", 77.600, 0.783],
  ["M6", 88.400, 0.783],
  ["M6", 99.200, 0.783],
  ["M6", 110.000, 0.783],
  ["M6", 120.800, 0.783],
  ["M6", 131.600, 0.783],
  ["M6", 142.400, 0.783],
  ["M6", 153.200, 0.783],
  ["M6", 164.000, 0.783],
  ["M6", 174.800, 0.783],
  ["M6", 185.600, 0.783],
  ["M6", 196.400, 0.783],
  ["M6", 207.200, 0.783],
  ["M6", 218.000, 0.783],
  ["M6", 228.800, 0.783],
  ["M6", 239.600, 0.783],
  ["M6", 250.400, 0.783],
  ["M6", 261.200, 0.783],
  ["M6", 272.000, 0.783],
  ["M6", 282.800, 0.783],
  ["M6", 293.600, 0.783],
  ["M6", 304.400, 0.783],
  ["M6", 315.200, 0.783],
  ["M6", 326.000, 0.783],
  ["M6", 336.800, 0.783],
  ["M6", 347.600, 0.783],
  ["M6", 358.400, 0.783],
  ["M6", 2.000, 11.583],
  ["M6", 12.800, 11.583],
  ["M6", 23.600, 11.583],
  ["M6", 34.400, 11.583],
  ["M6", 45.200, 11.583],
  ["M6", 56.000, 11.583],
  ["M6", 66.800, 11.583],
  ["M6", 77.600, 11.583],
  ["M6", 88.400, 11.583],
  ["M6", 99.200, 11.583],
  ["M6", 110.000, 11.583],
  ["M6", 120.800, 11.583],
  ["M6", 131.600, 11.583],
  ["M6", 142.400, 11.583],
  ["M6", 153.200, 11.583],
  ["M6", 164.000, 11.583],
  ["M6", 174.800, 11.583],
  ["M6", 185.600, 11.583],
  ["M6", 196.400, 11.583],
  ["M6", 207.200, 11.583],
  ["M6", 218.000, 11.583],
  ["M6", 228.800, 11.583],
  ["M6", 239.600, 11.583],
  ["M6", 250.400, 11.583],
  ["M6", 261.200, 11.583],
  ["M6", 272.000, 11.583],
  ["M6", 282.800, 11.583],
  ["M6", 293.600, 11.583],
  ["M6", 304.400, 11.583],
  ["M6", 315.200, 11.583],
  ["M6", 326.000, 11.583],
  ["M6", 336.800, 11.583],
  ["M6", 347.600, 11.583],
  ["M6", 358.400, 11.583],
  ["M6", 2.000, 22.383],
  ["M6", 12.800, 22.383],
  ["M6", 23.600, 22.383],
  ["M6", 34.400, 22.383],
  ["M6", 45.200, 22.383],
  ["M6", 56.000, 22.383],
  ["M6", 66.800, 22.383],
  ["M6", 77.600, 22.383],
  ["M6", 88.400, 22.383],
  ["M6", 99.200, 22.383],
  ["M6", 110.000, 22.383],
  ["M6", 120.800, 22.383],
  ["M6", 131.600, 22.383],
  ["M6", 142.400, 22.383],
  ["M6", 153.200, 22.383],
  ["M6", 164.000, 22.383],
  ["M6", 174.800, 22.383],
  ["M6", 185.600, 22.383],
  ["M6", 196.400, 22.383],
  ["M6", 207.200, 22.383],
  ["M6", 218.000, 22.383],
  ["M6", 228.800, 22.383],
  ["M6", 239.600, 22.383],
  ["M6", 250.400, 22.383],
  ["M6", 261.200, 22.383],
  ["M6", 272.000, 22.383],
  ["M6", 282.800, 22.383],
  ["M6", 293.600, 22.383],
  ["M6", 304.400, 22.383],
  ["M6", 315.200, 22.383],
  ["M6", 326.000, 22.383],
  ["M6", 336.800, 22.383],
  ["M6", 347.600, 22.383],
  ["M6", 358.400, 22.383],
  ["M6", 2.000, 33.183],
  ["M6", 12.800, 33.183],
  ["M6", 23.600, 33.183],
  ["M6", 34.400, 33.183],
  ["M6", 45.200, 33.183],
  ["M6", 56.000, 33.183],
  ["M6", 66.800, 33.183],
  ["M6", 77.600, 33.183],
  ["M6", 88.400, 33.183],
  ["M6", 99.200, 33.183],
  ["M6", 110.000, 33.183],
  ["M6", 120.800, 33.183],
  ["M6", 131.600, 33.183],
  ["M6", 142.400, 33.183],
  ["M6", 153.200, 33.183],
  ["M6", 164.000, 33.183],
  ["M6", 174.800, 33.183],
  ["M6", 185.600, 33.183],
  ["M6", 196.400, 33.183],
  ["M6", 207.200, 33.183],
  ["M6", 218.000, 33.183],
  ["M6", 228.800, 33.183],
  ["M6", 239.600, 33.183],
  ["M6", 250.400, 33.183],
  ["M6", 261.200, 33.183],
  ["M6", 272.000, 33.183],
  ["M6", 282.800, 33.183],
  ["M6", 293.600, 33.183],
  ["M6", 304.400, 33.183],
  ["M6", 315.200, 33.183],
  ["M6", 326.000, 33.183],
  ["M6", 336.800, 33.183],
  ["M6", 347.600, 33.183],
  ["M6", 358.400, 33.183],
  ["M6", 2.000, 43.983],
  ["M6", 12.800, 43.983],
  ["M6", 23.600, 43.983],
  ["M6", 34.400, 43.983],
  ["M6", 45.200, 43.983],
  ["M6", 56.000, 43.983],
  ["M6", 66.800, 43.983],
  ["M6", 77.600, 43.983],
  ["M6", 88.400, 43.983],
  ["M6", 99.200, 43.983],
  ["M6", 110.000, 43.983],
  ["M6", 120.800, 43.983],
  ["M6", 131.600, 43.983],
  ["M6", 142.400, 43.983],
  ["M6", 153.200, 43.983],
  ["M6", 164.000, 43.983],
  ["M6", 174.800, 43.983],
  ["M6", 185.600, 43.983],
  ["M6", 196.400, 43.983],
  ["M6", 207.200, 43.983],
  ["M6", 218.000, 43.983],
  ["M6", 228.800, 43.983],
  ["M6", 239.600, 43.983],
  ["M6", 250.400, 43.983],
  ["M6", 261.200, 43.983],
  ["M6", 272.000, 43.983],
  ["M6", 282.800, 43.983],
  ["M6", 293.600, 43.983],
  ["M6", 304.400, 43.983],
  ["M6", 315.200, 43.983],
  ["M6", 326.000, 43.983],
  ["M6", 336.800, 43.983],
  ["M6", 347.600, 43.983],
  ["M6", 358.400, 43.983],
  ["M6", 2.000, 54.783],
  ["M6", 12.800, 54.783],
  ["M6", 23.600, 54.783],
  ["M6", 34.400, 54.783],
  ["M6", 45.200, 54.783],
  ["M6", 56.000, 54.783],
  ["M6", 66.800, 54.783],
  ["M6", 77.600, 54.783],
  ["M6", 88.400, 54.783],
  ["M6", 99.200, 54.783],
  ["M6", 110.000, 54.783],
  ["M6", 120.800, 54.783],
  ["M6", 131.600, 54.783],
  ["M6", 142.400, 54.783],
  ["M6", 153.200, 54.783],
  ["M6", 164.000, 54.783],
  ["M6", 174.800, 54.783],
  ["M6", 185.600, 54.783],
  ["M6", 196.400, 54.783],
  ["M6", 207.200, 54.783],
  ["M6", 218.000, 54.783],
  ["M6", 228.800, 54.783],
  ["M6", 239.600, 54.783],
  ["M6", 250.400, 54.783],
  ["M6", 261.200, 54.783],
  ["M6", 272.000, 54.783],
  ["M6", 282.800, 54.783],
  ["M6", 293.600, 54.783],
  ["M6", 304.400, 54.783],
  ["M6", 315.200, 54.783],
  ["M6", 326.000, 54.783],
  ["M6", 336.800, 54.783],
  ["M6", 347.600, 54.783],
  ["M6", 358.400, 54.783],
  ["M6", 2.000, 65.583],
  ["M6", 12.800, 65.583],
  ["M6", 23.600, 65.583],
  ["M6", 34.400, 65.583],
  ["M6", 45.200, 65.583],
  ["M6", 56.000, 65.583],
  ["M6", 66.800, 65.583],
  ["M6", 77.600, 65.583],
  ["M6", 88.400, 65.583],
  ["M6", 99.200, 65.583],
  ["M6", 110.000, 65.583],
  ["M6", 120.800, 65.583],
  ["M6", 131.600, 65.583],
  ["M6", 142.400, 65.583],
  ["M6", 153.200, 65.583],
  ["M6", 164.000, 65.583],
  ["M6", 174.800, 65.583],
  ["M6", 185.600, 65.583],
  ["M6", 196.400, 65.583],
  ["M6", 207.200, 65.583],
  ["M6", 218.000, 65.583],
  ["M6", 228.800, 65.583],
  ["M6", 239.600, 65.583],
  ["M6", 250.400, 65.583],
  ["M6", 261.200, 65.583],
  ["M6", 272.000, 65.583],
  ["M6", 282.800, 65.583],
  ["M6", 293.600, 65.583],
  ["M6", 304.400, 65.583],
  ["M6", 315.200, 65.583],
  ["M6", 326.000, 65.583],
  ["M6", 336.800, 65.583],
  ["M6", 347.600, 65.583],
  ["M6", 358.400, 65.583],
  ["M6", 2.000, 76.383],
  ["M6", 12.800, 76.383],
  ["M6", 23.600, 76.383],
  ["M6", 34.400, 76.383],
  ["M6", 45.200, 76.383],
  ["M6", 56.000, 76.383],
  ["M6", 66.800, 76.383],
  ["M6", 77.600, 76.383],
  ["M6", 88.400, 76.383],
  ["M6", 99.200, 76.383],
  ["M6", 110.000, 76.383],
  ["M6", 120.800, 76.383],
  ["M6", 131.600, 76.383],
  ["M6", 142.400, 76.383],
  ["M6", 153.200, 76.383],
  ["M6", 164.000, 76.383],
  ["M6", 174.800, 76.383],
  ["M6", 185.600, 76.383],
  ["M6", 196.400, 76.383],
  ["M6", 207.200, 76.383],
  ["M6", 218.000, 76.383],
  ["M6", 228.800, 76.383],
  ["M6", 239.600, 76.383],
  ["M6", 250.400, 76.383],
  ["M6", 261.200, 76.383],
  ["M6", 272.000, 76.383],
  ["M6", 282.800, 76.383],
  ["M6", 293.600, 76.383],
  ["M6", 304.400, 76.383],
  ["M6", 315.200, 76.383],
  ["M6", 326.000, 76.383],
  ["M6", 336.800, 76.383],
  ["M6", 347.600, 76.383],
  ["M6", 358.400, 76.383],
]
VSS = [
  ["M6", 7.400, 1.167],
  ["M6", 18.200, 1.167],
  ["M6", 29.000, 1.167],
  ["M6", 39.800, 1.167],
  ["M6", 50.600, 1.167],
  ["M6", 61.400, 1.167],
  ["M6", 72.200, 1.167],
  ["M6", 83.000, 1.167],
  ["M6", 93.800, 1.167],
  ["M6", 104.600, 1.167],
  ["M6", 115.400, 1.167],
  ["M6", 126.200, 1.167],
  ["M6", 137.000, 1.167],
  ["M6", 147.800, 1.167],
  ["M6", 158.600, 1.167],
  ["M6", 169.400, 1.167],
  ["M6", 180.200, 1.167],
  ["M6", 191.000, 1.167],
  ["M6", 201.800, 1.167],
  ["M6", 212.600, 1.167],
  ["M6", 223.400, 1.167],
  ["M6", 234.200, 1.167],
  ["M6", 245.000, 1.167],
  ["M6", 255.800, 1.167],
  ["M6", 266.600, 1.167],
  ["M6", 277.400, 1.167],
  ["M6", 288.200, 1.167],
  ["M6", 299.000, 1.167],
  ["M6", 309.800, 1.167],
  ["M6", 320.600, 1.167],
  ["M6", 331.400, 1.167],
  ["M6", 342.200, 1.167],
  ["M6", 353.000, 1.167],
  ["M6", 7.400, 11.967],
  ["M6", 18.200, 11.967],
  ["M6", 29.000, 11.967],
  ["M6", 39.800, 11.967],
  ["M6", 50.600, 11.967],
  ["M6", 61.400, 11.967],
  ["M6", 72.200, 11.967],
  ["M6", 83.000, 11.967],
  ["M6", 93.800, 11.967],
  ["M6", 104.600, 11.967],
  ["M6", 115.400, 11.967],
  ["M6", 126.200, 11.967],
  ["M6", 137.000, 11.967],
  ["M6", 147.800, 11.967],
  ["M6", 158.600, 11.967],
  ["M6", 169.400, 11.967],
  ["M6", 180.200, 11.967],
  ["M6", 191.000, 11.967],
  ["M6", 201.800, 11.967],
  ["M6", 212.600, 11.967],
  ["M6", 223.400, 11.967],
  ["M6", 234.200, 11.967],
  ["M6", 245.000, 11.967],
  ["M6", 255.800, 11.967],
  ["M6", 266.600, 11.967],
  ["M6", 277.400, 11.967],
  ["M6", 288.200, 11.967],
  ["M6", 299.000, 11.967],
  ["M6", 309.800, 11.967],
  ["M6", 320.600, 11.967],
  ["M6", 331.400, 11.967],
  ["M6", 342.200, 11.967],
  ["M6", 353.000, 11.967],
  ["M6", 7.400, 22.767],
  ["M6", 18.200, 22.767],
  ["M6", 29.000, 22.767],
  ["M6", 39.800, 22.767],
  ["M6", 50.600, 22.767],
  ["M6", 61.400, 22.767],
  ["M6", 72.200, 22.767],
  ["M6", 83.000, 22.767],
  ["M6", 93.800, 22.767],
  ["M6", 104.600, 22.767],
  ["M6", 115.400, 22.767],
  ["M6", 126.200, 22.767],
  ["M6", 137.000, 22.767],
  ["M6", 147.800, 22.767],
  ["M6", 158.600, 22.767],
  ["M6", 169.400, 22.767],
  ["M6", 180.200, 22.767],
  ["M6", 191.000, 22.767],
  ["M6", 201.800, 22.767],
  ["M6", 212.600, 22.767],
  ["M6", 223.400, 22.767],
  ["M6", 234.200, 22.767],
  ["M6", 245.000, 22.767],
  ["M6", 255.800, 22.767],
  ["M6", 266.600, 22.767],
  ["M6", 277.400, 22.767],
  ["M6", 288.200, 22.767],
  ["M6", 299.000, 22.767],
  ["M6", 309.800, 22.767],
  ["M6", 320.600, 22.767],
  ["M6", 331.400, 22.767],
  ["M6", 342.200, 22.767],
  ["M6", 353.000, 22.767],
  ["M6", 7.400, 33.567],
  ["M6", 18.200, 33.567],
  ["M6", 29.000, 33.567],
  ["M6", 39.800, 33.567],
  ["M6", 50.600, 33.567],
  ["M6", 61.400, 33.567],
  ["M6", 72.200, 33.567],
  ["M6", 83.000, 33.567],
  ["M6", 93.800, 33.567],
  ["M6", 104.600, 33.567],
  ["M6", 115.400, 33.567],
  ["M6", 126.200, 33.567],
  ["M6", 137.000, 33.567],
  ["M6", 147.800, 33.567],
  ["M6", 158.600, 33.567],
  ["M6", 169.400, 33.567],
  ["M6", 180.200, 33.567],
  ["M6", 191.000, 33.567],
  ["M6", 201.800, 33.567],
  ["M6", 212.600, 33.567],
  ["M6", 223.400, 33.567],
  ["M6", 234.200, 33.567],
  ["M6", 245.000, 33.567],
  ["M6", 255.800, 33.567],
  ["M6", 266.600, 33.567],
  ["M6", 277.400, 33.567],
  ["M6", 288.200, 33.567],
  ["M6", 299.000, 33.567],
  ["M6", 309.800, 33.567],
  ["M6", 320.600, 33.567],
  ["M6", 331.400, 33.567],
  ["M6", 342.200, 33.567],
  ["M6", 353.000, 33.567],
  ["M6", 7.400, 44.367],
  ["M6", 18.200, 44.367],
  ["M6", 29.000, 44.367],
  ["M6", 39.800, 44.367],
  ["M6", 50.600, 44.367],
  ["M6", 61.400, 44.367],
  ["M6", 72.200, 44.367],
  ["M6", 83.000, 44.367],
  ["M6", 93.800, 44.367],
  ["M6", 104.600, 44.367],
  ["M6", 115.400, 44.367],
  ["M6", 126.200, 44.367],
  ["M6", 137.000, 44.367],
  ["M6", 147.800, 44.367],
  ["M6", 158.600, 44.367],
  ["M6", 169.400, 44.367],
  ["M6", 180.200, 44.367],
  ["M6", 191.000, 44.367],
  ["M6", 201.800, 44.367],
  ["M6", 212.600, 44.367],
  ["M6", 223.400, 44.367],
  ["M6", 234.200, 44.367],
  ["M6", 245.000, 44.367],
  ["M6", 255.800, 44.367],
  ["M6", 266.600, 44.367],
  ["M6", 277.400, 44.367],
  ["M6", 288.200, 44.367],
  ["M6", 299.000, 44.367],
  ["M6", 309.800, 44.367],
  ["M6", 320.600, 44.367],
  ["M6", 331.400, 44.367],
  ["M6", 342.200, 44.367],
  ["M6", 353.000, 44.367],
  ["M6", 7.400, 55.167],
  ["M6", 18.200, 55.167],
  ["M6", 29.000, 55.167],
  ["M6", 39.800, 55.167],
  ["M6", 50.600, 55.167],
  ["M6", 61.400, 55.167],
  ["M6", 72.200, 55.167],
  ["M6", 83.000, 55.167],
  ["M6", 93.800, 55.167],
  ["M6", 104.600, 55.167],
  ["M6", 115.400, 55.167],
  ["M6", 126.200, 55.167],
  ["M6", 137.000, 55.167],
  ["M6", 147.800, 55.167],
  ["M6", 158.600, 55.167],
  ["M6", 169.400, 55.167],
  ["M6", 180.200, 55.167],
  ["M6", 191.000, 55.167],
  ["M6", 201.800, 55.167],
  ["M6", 212.600, 55.167],
  ["M6", 223.400, 55.167],
  ["M6", 234.200, 55.167],
  ["M6", 245.000, 55.167],
  ["M6", 255.800, 55.167],
  ["M6", 266.600, 55.167],
  ["M6", 277.400, 55.167],
  ["M6", 288.200, 55.167],
  ["M6", 299.000, 55.167],
  ["M6", 309.800, 55.167],
  ["M6", 320.600, 55.167],
  ["M6", 331.400, 55.167],
  ["M6", 342.200, 55.167],
  ["M6", 353.000, 55.167],
  ["M6", 7.400, 65.967],
  ["M6", 18.200, 65.967],
  ["M6", 29.000, 65.967],
  ["M6", 39.800, 65.967],
  ["M6", 50.600, 65.967],
  ["M6", 61.400, 65.967],
  ["M6", 72.200, 65.967],
  ["M6", 83.000, 65.967],
  ["M6", 93.800, 65.967],
  ["M6", 104.600, 65.967],
  ["M6", 115.400, 65.967],
  ["M6", 126.200, 65.967],
  ["M6", 137.000, 65.967],
  ["M6", 147.800, 65.967],
  ["M6", 158.600, 65.967],
  ["M6", 169.400, 65.967],
  ["M6", 180.200, 65.967],
  ["M6", 191.000, 65.967],
  ["M6", 201.800, 65.967],
  ["M6", 212.600, 65.967],
  ["M6", 223.400, 65.967],
  ["M6", 234.200, 65.967],
  ["M6", 245.000, 65.967],
  ["M6", 255.800, 65.967],
  ["M6", 266.600, 65.967],
  ["M6", 277.400, 65.967],
  ["M6", 288.200, 65.967],
  ["M6", 299.000, 65.967],
  ["M6", 309.800, 65.967],
  ["M6", 320.600, 65.967],
  ["M6", 331.400, 65.967],
  ["M6", 342.200, 65.967],
  ["M6", 353.000, 65.967],
  ["M6", 7.400, 76.767],
  ["M6", 18.200, 76.767],
  ["M6", 29.000, 76.767],
  ["M6", 39.800, 76.767],
  ["M6", 50.600, 76.767],
  ["M6", 61.400, 76.767],
  ["M6", 72.200, 76.767],
  ["M6", 83.000, 76.767],
  ["M6", 93.800, 76.767],
  ["M6", 104.600, 76.767],
  ["M6", 115.400, 76.767],
  ["M6", 126.200, 76.767],
  ["M6", 137.000, 76.767],
  ["M6", 147.800, 76.767],
  ["M6", 158.600, 76.767],
  ["M6", 169.400, 76.767],
  ["M6", 180.200, 76.767],
  ["M6", 191.000, 76.767],
  ["M6", 201.800, 76.767],
  ["M6", 212.600, 76.767],
  ["M6", 223.400, 76.767],
  ["M6", 234.200, 76.767],
  ["M6", 245.000, 76.767],
  ["M6", 255.800, 76.767],
  ["M6", 266.600, 76.767],
  ["M6", 277.400, 76.767],
  ["M6", 288.200, 76.767],
  ["M6", 299.000, 76.767],
  ["M6", 309.800, 76.767],
  ["M6", 320.600, 76.767],
  ["M6", 331.400, 76.767],
  ["M6", 342.200, 76.767],
  ["M6", 353.000, 76.767],
]
