# ---------------------------------------------------------------------------
# pdwc_slice_supply.toml    Slice supply points under the top's M7
# ---------------------------------------------------------------------------
# Written by flow/slice/supply_points.py from build/pdwc_slice/floorplan.def
# and flow/top/config.mk: M7 straps 0.544 um wide every 10.8 um,
# the first VDD one at x = 10.152 um and the first VSS one at x = 4.752 um.

[power.sources]
VDD = [
  ["M6", 10.152, 0.756],
  ["M6", 20.952, 0.756],
  ["M6", 31.752, 0.756],
  ["M6", 42.552, 0.756],
  ["M6", 53.352, 0.756],
  ["M6", 64.152, 0.756],
  ["M6", 74.952, 0.756],
  ["M6", 85.752, 0.756],
  ["M6", 96.552, 0.756],
  ["M6", 107.352, 0.756],
  ["M6", 118.152, 0.756],
  ["M6", 128.952, 0.756],
  ["M6", 139.752, 0.756],
  ["M6", 150.552, 0.756],
  ["M6", 161.352, 0.756],
  ["M6", 172.152, 0.756],
  ["M6", 182.952, 0.756],
  ["M6", 193.752, 0.756],
  ["M6", 204.552, 0.756],
  ["M6", 215.352, 0.756],
  ["M6", 226.152, 0.756],
  ["M6", 236.952, 0.756],
  ["M6", 247.752, 0.756],
  ["M6", 258.552, 0.756],
  ["M6", 269.352, 0.756],
  ["M6", 280.152, 0.756],
  ["M6", 290.952, 0.756],
  ["M6", 301.752, 0.756],
  ["M6", 312.552, 0.756],
  ["M6", 323.352, 0.756],
  ["M6", 334.152, 0.756],
  ["M6", 344.952, 0.756],
  ["M6", 355.752, 0.756],
  ["M6", 10.152, 6.132],
  ["M6", 20.952, 6.132],
  ["M6", 31.752, 6.132],
  ["M6", 42.552, 6.132],
  ["M6", 53.352, 6.132],
  ["M6", 64.152, 6.132],
  ["M6", 74.952, 6.132],
  ["M6", 85.752, 6.132],
  ["M6", 96.552, 6.132],
  ["M6", 107.352, 6.132],
  ["M6", 118.152, 6.132],
  ["M6", 128.952, 6.132],
  ["M6", 139.752, 6.132],
  ["M6", 150.552, 6.132],
  ["M6", 161.352, 6.132],
  ["M6", 172.152, 6.132],
  ["M6", 182.952, 6.132],
  ["M6", 193.752, 6.132],
  ["M6", 204.552, 6.132],
  ["M6", 215.352, 6.132],
  ["M6", 226.152, 6.132],
  ["M6", 236.952, 6.132],
  ["M6", 247.752, 6.132],
  ["M6", 258.552, 6.132],
  ["M6", 269.352, 6.132],
  ["M6", 280.152, 6.132],
  ["M6", 290.952, 6.132],
  ["M6", 301.752, 6.132],
  ["M6", 312.552, 6.132],
  ["M6", 323.352, 6.132],
  ["M6", 334.152, 6.132],
  ["M6", 344.952, 6.132],
  ["M6", 355.752, 6.132],
  ["M6", 10.152, 11.508],
  ["M6", 20.952, 11.508],
  ["M6", 31.752, 11.508],
  ["M6", 42.552, 11.508],
  ["M6", 53.352, 11.508],
  ["M6", 64.152, 11.508],
  ["M6", 74.952, 11.508],
  ["M6", 85.752, 11.508],
  ["M6", 96.552, 11.508],
  ["M6", 107.352, 11.508],
  ["M6", 118.152, 11.508],
  ["M6", 128.952, 11.508],
  ["M6", 139.752, 11.508],
  ["M6", 150.552, 11.508],
  ["M6", 161.352, 11.508],
  ["M6", 172.152, 11.508],
  ["M6", 182.952, 11.508],
  ["M6", 193.752, 11.508],
  ["M6", 204.552, 11.508],
  ["M6", 215.352, 11.508],
  ["M6", 226.152, 11.508],
  ["M6", 236.952, 11.508],
  ["M6", 247.752, 11.508],
  ["M6", 258.552, 11.508],
  ["M6", 269.352, 11.508],
  ["M6", 280.152, 11.508],
  ["M6", 290.952, 11.508],
  ["M6", 301.752, 11.508],
  ["M6", 312.552, 11.508],
  ["M6", 323.352, 11.508],
  ["M6", 334.152, 11.508],
  ["M6", 344.952, 11.508],
  ["M6", 355.752, 11.508],
  ["M6", 10.152, 16.884],
  ["M6", 20.952, 16.884],
  ["M6", 31.752, 16.884],
  ["M6", 42.552, 16.884],
  ["M6", 53.352, 16.884],
  ["M6", 64.152, 16.884],
  ["M6", 74.952, 16.884],
  ["M6", 85.752, 16.884],
  ["M6", 96.552, 16.884],
  ["M6", 107.352, 16.884],
  ["M6", 118.152, 16.884],
  ["M6", 128.952, 16.884],
  ["M6", 139.752, 16.884],
  ["M6", 150.552, 16.884],
  ["M6", 161.352, 16.884],
  ["M6", 172.152, 16.884],
  ["M6", 182.952, 16.884],
  ["M6", 193.752, 16.884],
  ["M6", 204.552, 16.884],
  ["M6", 215.352, 16.884],
  ["M6", 226.152, 16.884],
  ["M6", 236.952, 16.884],
  ["M6", 247.752, 16.884],
  ["M6", 258.552, 16.884],
  ["M6", 269.352, 16.884],
  ["M6", 280.152, 16.884],
  ["M6", 290.952, 16.884],
  ["M6", 301.752, 16.884],
  ["M6", 312.552, 16.884],
  ["M6", 323.352, 16.884],
  ["M6", 334.152, 16.884],
  ["M6", 344.952, 16.884],
  ["M6", 355.752, 16.884],
  ["M6", 10.152, 22.260],
  ["M6", 20.952, 22.260],
  ["M6", 31.752, 22.260],
  ["M6", 42.552, 22.260],
  ["M6", 53.352, 22.260],
  ["M6", 64.152, 22.260],
  ["M6", 74.952, 22.260],
  ["M6", 85.752, 22.260],
  ["M6", 96.552, 22.260],
  ["M6", 107.352, 22.260],
  ["M6", 118.152, 22.260],
  ["M6", 128.952, 22.260],
  ["M6", 139.752, 22.260],
  ["M6", 150.552, 22.260],
  ["M6", 161.352, 22.260],
  ["M6", 172.152, 22.260],
  ["M6", 182.952, 22.260],
  ["M6", 193.752, 22.260],
  ["M6", 204.552, 22.260],
  ["M6", 215.352, 22.260],
  ["M6", 226.152, 22.260],
  ["M6", 236.952, 22.260],
  ["M6", 247.752, 22.260],
  ["M6", 258.552, 22.260],
  ["M6", 269.352, 22.260],
  ["M6", 280.152, 22.260],
  ["M6", 290.952, 22.260],
  ["M6", 301.752, 22.260],
  ["M6", 312.552, 22.260],
  ["M6", 323.352, 22.260],
  ["M6", 334.152, 22.260],
  ["M6", 344.952, 22.260],
  ["M6", 355.752, 22.260],
  ["M6", 10.152, 27.636],
  ["M6", 20.952, 27.636],
  ["M6", 31.752, 27.636],
  ["M6", 42.552, 27.636],
  ["M6", 53.352, 27.636],
  ["M6", 64.152, 27.636],
  ["M6", 74.952, 27.636],
  ["M6", 85.752, 27.636],
  ["M6", 96.552, 27.636],
  ["M6", 107.352, 27.636],
  ["M6", 118.152, 27.636],
  ["M6", 128.952, 27.636],
  ["M6", 139.752, 27.636],
  ["M6", 150.552, 27.636],
  ["M6", 161.352, 27.636],
  ["M6", 172.152, 27.636],
  ["M6", 182.952, 27.636],
  ["M6", 193.752, 27.636],
  ["M6", 204.552, 27.636],
  ["M6", 215.352, 27.636],
  ["M6", 226.152, 27.636],
  ["M6", 236.952, 27.636],
  ["M6", 247.752, 27.636],
  ["M6", 258.552, 27.636],
  ["M6", 269.352, 27.636],
  ["M6", 280.152, 27.636],
  ["M6", 290.952, 27.636],
  ["M6", 301.752, 27.636],
  ["M6", 312.552, 27.636],
  ["M6", 323.352, 27.636],
  ["M6", 334.152, 27.636],
  ["M6", 344.952, 27.636],
  ["M6", 355.752, 27.636],
  ["M6", 10.152, 33.012],
  ["M6", 20.952, 33.012],
  ["M6", 31.752, 33.012],
  ["M6", 42.552, 33.012],
  ["M6", 53.352, 33.012],
  ["M6", 64.152, 33.012],
  ["M6", 74.952, 33.012],
  ["M6", 85.752, 33.012],
  ["M6", 96.552, 33.012],
  ["M6", 107.352, 33.012],
  ["M6", 118.152, 33.012],
  ["M6", 128.952, 33.012],
  ["M6", 139.752, 33.012],
  ["M6", 150.552, 33.012],
  ["M6", 161.352, 33.012],
  ["M6", 172.152, 33.012],
  ["M6", 182.952, 33.012],
  ["M6", 193.752, 33.012],
  ["M6", 204.552, 33.012],
  ["M6", 215.352, 33.012],
  ["M6", 226.152, 33.012],
  ["M6", 236.952, 33.012],
  ["M6", 247.752, 33.012],
  ["M6", 258.552, 33.012],
  ["M6", 269.352, 33.012],
  ["M6", 280.152, 33.012],
  ["M6", 290.952, 33.012],
  ["M6", 301.752, 33.012],
  ["M6", 312.552, 33.012],
  ["M6", 323.352, 33.012],
  ["M6", 334.152, 33.012],
  ["M6", 344.952, 33.012],
  ["M6", 355.752, 33.012],
  ["M6", 10.152, 43.956],
  ["M6", 20.952, 43.956],
  ["M6", 31.752, 43.956],
  ["M6", 42.552, 43.956],
  ["M6", 53.352, 43.956],
  ["M6", 64.152, 43.956],
  ["M6", 74.952, 43.956],
  ["M6", 85.752, 43.956],
  ["M6", 96.552, 43.956],
  ["M6", 107.352, 43.956],
  ["M6", 118.152, 43.956],
  ["M6", 128.952, 43.956],
  ["M6", 139.752, 43.956],
  ["M6", 150.552, 43.956],
  ["M6", 161.352, 43.956],
  ["M6", 172.152, 43.956],
  ["M6", 182.952, 43.956],
  ["M6", 193.752, 43.956],
  ["M6", 204.552, 43.956],
  ["M6", 215.352, 43.956],
  ["M6", 226.152, 43.956],
  ["M6", 236.952, 43.956],
  ["M6", 247.752, 43.956],
  ["M6", 258.552, 43.956],
  ["M6", 269.352, 43.956],
  ["M6", 280.152, 43.956],
  ["M6", 290.952, 43.956],
  ["M6", 301.752, 43.956],
  ["M6", 312.552, 43.956],
  ["M6", 323.352, 43.956],
  ["M6", 334.152, 43.956],
  ["M6", 344.952, 43.956],
  ["M6", 355.752, 43.956],
  ["M6", 10.152, 49.396],
  ["M6", 20.952, 49.396],
  ["M6", 31.752, 49.396],
  ["M6", 42.552, 49.396],
  ["M6", 53.352, 49.396],
  ["M6", 64.152, 49.396],
  ["M6", 74.952, 49.396],
  ["M6", 85.752, 49.396],
  ["M6", 96.552, 49.396],
  ["M6", 107.352, 49.396],
  ["M6", 118.152, 49.396],
  ["M6", 128.952, 49.396],
  ["M6", 139.752, 49.396],
  ["M6", 150.552, 49.396],
  ["M6", 161.352, 49.396],
  ["M6", 172.152, 49.396],
  ["M6", 182.952, 49.396],
  ["M6", 193.752, 49.396],
  ["M6", 204.552, 49.396],
  ["M6", 215.352, 49.396],
  ["M6", 226.152, 49.396],
  ["M6", 236.952, 49.396],
  ["M6", 247.752, 49.396],
  ["M6", 258.552, 49.396],
  ["M6", 269.352, 49.396],
  ["M6", 280.152, 49.396],
  ["M6", 290.952, 49.396],
  ["M6", 301.752, 49.396],
  ["M6", 312.552, 49.396],
  ["M6", 323.352, 49.396],
  ["M6", 334.152, 49.396],
  ["M6", 344.952, 49.396],
  ["M6", 355.752, 49.396],
  ["M6", 10.152, 54.772],
  ["M6", 20.952, 54.772],
  ["M6", 31.752, 54.772],
  ["M6", 42.552, 54.772],
  ["M6", 53.352, 54.772],
  ["M6", 64.152, 54.772],
  ["M6", 74.952, 54.772],
  ["M6", 85.752, 54.772],
  ["M6", 96.552, 54.772],
  ["M6", 107.352, 54.772],
  ["M6", 118.152, 54.772],
  ["M6", 128.952, 54.772],
  ["M6", 139.752, 54.772],
  ["M6", 150.552, 54.772],
  ["M6", 161.352, 54.772],
  ["M6", 172.152, 54.772],
  ["M6", 182.952, 54.772],
  ["M6", 193.752, 54.772],
  ["M6", 204.552, 54.772],
  ["M6", 215.352, 54.772],
  ["M6", 226.152, 54.772],
  ["M6", 236.952, 54.772],
  ["M6", 247.752, 54.772],
  ["M6", 258.552, 54.772],
  ["M6", 269.352, 54.772],
  ["M6", 280.152, 54.772],
  ["M6", 290.952, 54.772],
  ["M6", 301.752, 54.772],
  ["M6", 312.552, 54.772],
  ["M6", 323.352, 54.772],
  ["M6", 334.152, 54.772],
  ["M6", 344.952, 54.772],
  ["M6", 355.752, 54.772],
  ["M6", 10.152, 60.148],
  ["M6", 20.952, 60.148],
  ["M6", 31.752, 60.148],
  ["M6", 42.552, 60.148],
  ["M6", 53.352, 60.148],
  ["M6", 64.152, 60.148],
  ["M6", 74.952, 60.148],
  ["M6", 85.752, 60.148],
  ["M6", 96.552, 60.148],
  ["M6", 107.352, 60.148],
  ["M6", 118.152, 60.148],
  ["M6", 128.952, 60.148],
  ["M6", 139.752, 60.148],
  ["M6", 150.552, 60.148],
  ["M6", 161.352, 60.148],
  ["M6", 172.152, 60.148],
  ["M6", 182.952, 60.148],
  ["M6", 193.752, 60.148],
  ["M6", 204.552, 60.148],
  ["M6", 215.352, 60.148],
  ["M6", 226.152, 60.148],
  ["M6", 236.952, 60.148],
  ["M6", 247.752, 60.148],
  ["M6", 258.552, 60.148],
  ["M6", 269.352, 60.148],
  ["M6", 280.152, 60.148],
  ["M6", 290.952, 60.148],
  ["M6", 301.752, 60.148],
  ["M6", 312.552, 60.148],
  ["M6", 323.352, 60.148],
  ["M6", 334.152, 60.148],
  ["M6", 344.952, 60.148],
  ["M6", 355.752, 60.148],
  ["M6", 10.152, 65.524],
  ["M6", 20.952, 65.524],
  ["M6", 31.752, 65.524],
  ["M6", 42.552, 65.524],
  ["M6", 53.352, 65.524],
  ["M6", 64.152, 65.524],
  ["M6", 74.952, 65.524],
  ["M6", 85.752, 65.524],
  ["M6", 96.552, 65.524],
  ["M6", 107.352, 65.524],
  ["M6", 118.152, 65.524],
  ["M6", 128.952, 65.524],
  ["M6", 139.752, 65.524],
  ["M6", 150.552, 65.524],
  ["M6", 161.352, 65.524],
  ["M6", 172.152, 65.524],
  ["M6", 182.952, 65.524],
  ["M6", 193.752, 65.524],
  ["M6", 204.552, 65.524],
  ["M6", 215.352, 65.524],
  ["M6", 226.152, 65.524],
  ["M6", 236.952, 65.524],
  ["M6", 247.752, 65.524],
  ["M6", 258.552, 65.524],
  ["M6", 269.352, 65.524],
  ["M6", 280.152, 65.524],
  ["M6", 290.952, 65.524],
  ["M6", 301.752, 65.524],
  ["M6", 312.552, 65.524],
  ["M6", 323.352, 65.524],
  ["M6", 334.152, 65.524],
  ["M6", 344.952, 65.524],
  ["M6", 355.752, 65.524],
  ["M6", 10.152, 70.900],
  ["M6", 20.952, 70.900],
  ["M6", 31.752, 70.900],
  ["M6", 42.552, 70.900],
  ["M6", 53.352, 70.900],
  ["M6", 64.152, 70.900],
  ["M6", 74.952, 70.900],
  ["M6", 85.752, 70.900],
  ["M6", 96.552, 70.900],
  ["M6", 107.352, 70.900],
  ["M6", 118.152, 70.900],
  ["M6", 128.952, 70.900],
  ["M6", 139.752, 70.900],
  ["M6", 150.552, 70.900],
  ["M6", 161.352, 70.900],
  ["M6", 172.152, 70.900],
  ["M6", 182.952, 70.900],
  ["M6", 193.752, 70.900],
  ["M6", 204.552, 70.900],
  ["M6", 215.352, 70.900],
  ["M6", 226.152, 70.900],
  ["M6", 236.952, 70.900],
  ["M6", 247.752, 70.900],
  ["M6", 258.552, 70.900],
  ["M6", 269.352, 70.900],
  ["M6", 280.152, 70.900],
  ["M6", 290.952, 70.900],
  ["M6", 301.752, 70.900],
  ["M6", 312.552, 70.900],
  ["M6", 323.352, 70.900],
  ["M6", 334.152, 70.900],
  ["M6", 344.952, 70.900],
  ["M6", 355.752, 70.900],
  ["M6", 10.152, 76.276],
  ["M6", 20.952, 76.276],
  ["M6", 31.752, 76.276],
  ["M6", 42.552, 76.276],
  ["M6", 53.352, 76.276],
  ["M6", 64.152, 76.276],
  ["M6", 74.952, 76.276],
  ["M6", 85.752, 76.276],
  ["M6", 96.552, 76.276],
  ["M6", 107.352, 76.276],
  ["M6", 118.152, 76.276],
  ["M6", 128.952, 76.276],
  ["M6", 139.752, 76.276],
  ["M6", 150.552, 76.276],
  ["M6", 161.352, 76.276],
  ["M6", 172.152, 76.276],
  ["M6", 182.952, 76.276],
  ["M6", 193.752, 76.276],
  ["M6", 204.552, 76.276],
  ["M6", 215.352, 76.276],
  ["M6", 226.152, 76.276],
  ["M6", 236.952, 76.276],
  ["M6", 247.752, 76.276],
  ["M6", 258.552, 76.276],
  ["M6", 269.352, 76.276],
  ["M6", 280.152, 76.276],
  ["M6", 290.952, 76.276],
  ["M6", 301.752, 76.276],
  ["M6", 312.552, 76.276],
  ["M6", 323.352, 76.276],
  ["M6", 334.152, 76.276],
  ["M6", 344.952, 76.276],
  ["M6", 355.752, 76.276],
  ["M6", 10.152, 81.652],
  ["M6", 20.952, 81.652],
  ["M6", 31.752, 81.652],
  ["M6", 42.552, 81.652],
  ["M6", 53.352, 81.652],
  ["M6", 64.152, 81.652],
  ["M6", 74.952, 81.652],
  ["M6", 85.752, 81.652],
  ["M6", 96.552, 81.652],
  ["M6", 107.352, 81.652],
  ["M6", 118.152, 81.652],
  ["M6", 128.952, 81.652],
  ["M6", 139.752, 81.652],
  ["M6", 150.552, 81.652],
  ["M6", 161.352, 81.652],
  ["M6", 172.152, 81.652],
  ["M6", 182.952, 81.652],
  ["M6", 193.752, 81.652],
  ["M6", 204.552, 81.652],
  ["M6", 215.352, 81.652],
  ["M6", 226.152, 81.652],
  ["M6", 236.952, 81.652],
  ["M6", 247.752, 81.652],
  ["M6", 258.552, 81.652],
  ["M6", 269.352, 81.652],
  ["M6", 280.152, 81.652],
  ["M6", 290.952, 81.652],
  ["M6", 301.752, 81.652],
  ["M6", 312.552, 81.652],
  ["M6", 323.352, 81.652],
  ["M6", 334.152, 81.652],
  ["M6", 344.952, 81.652],
  ["M6", 355.752, 81.652],
]
VSS = [
  ["M6", 4.752, 1.372],
  ["M6", 15.552, 1.372],
  ["M6", 26.352, 1.372],
  ["M6", 37.152, 1.372],
  ["M6", 47.952, 1.372],
  ["M6", 58.752, 1.372],
  ["M6", 69.552, 1.372],
  ["M6", 80.352, 1.372],
  ["M6", 91.152, 1.372],
  ["M6", 101.952, 1.372],
  ["M6", 112.752, 1.372],
  ["M6", 123.552, 1.372],
  ["M6", 134.352, 1.372],
  ["M6", 145.152, 1.372],
  ["M6", 155.952, 1.372],
  ["M6", 166.752, 1.372],
  ["M6", 177.552, 1.372],
  ["M6", 188.352, 1.372],
  ["M6", 199.152, 1.372],
  ["M6", 209.952, 1.372],
  ["M6", 220.752, 1.372],
  ["M6", 231.552, 1.372],
  ["M6", 242.352, 1.372],
  ["M6", 253.152, 1.372],
  ["M6", 263.952, 1.372],
  ["M6", 274.752, 1.372],
  ["M6", 285.552, 1.372],
  ["M6", 296.352, 1.372],
  ["M6", 307.152, 1.372],
  ["M6", 317.952, 1.372],
  ["M6", 328.752, 1.372],
  ["M6", 339.552, 1.372],
  ["M6", 350.352, 1.372],
  ["M6", 4.752, 6.748],
  ["M6", 15.552, 6.748],
  ["M6", 26.352, 6.748],
  ["M6", 37.152, 6.748],
  ["M6", 47.952, 6.748],
  ["M6", 58.752, 6.748],
  ["M6", 69.552, 6.748],
  ["M6", 80.352, 6.748],
  ["M6", 91.152, 6.748],
  ["M6", 101.952, 6.748],
  ["M6", 112.752, 6.748],
  ["M6", 123.552, 6.748],
  ["M6", 134.352, 6.748],
  ["M6", 145.152, 6.748],
  ["M6", 155.952, 6.748],
  ["M6", 166.752, 6.748],
  ["M6", 177.552, 6.748],
  ["M6", 188.352, 6.748],
  ["M6", 199.152, 6.748],
  ["M6", 209.952, 6.748],
  ["M6", 220.752, 6.748],
  ["M6", 231.552, 6.748],
  ["M6", 242.352, 6.748],
  ["M6", 253.152, 6.748],
  ["M6", 263.952, 6.748],
  ["M6", 274.752, 6.748],
  ["M6", 285.552, 6.748],
  ["M6", 296.352, 6.748],
  ["M6", 307.152, 6.748],
  ["M6", 317.952, 6.748],
  ["M6", 328.752, 6.748],
  ["M6", 339.552, 6.748],
  ["M6", 350.352, 6.748],
  ["M6", 4.752, 12.124],
  ["M6", 15.552, 12.124],
  ["M6", 26.352, 12.124],
  ["M6", 37.152, 12.124],
  ["M6", 47.952, 12.124],
  ["M6", 58.752, 12.124],
  ["M6", 69.552, 12.124],
  ["M6", 80.352, 12.124],
  ["M6", 91.152, 12.124],
  ["M6", 101.952, 12.124],
  ["M6", 112.752, 12.124],
  ["M6", 123.552, 12.124],
  ["M6", 134.352, 12.124],
  ["M6", 145.152, 12.124],
  ["M6", 155.952, 12.124],
  ["M6", 166.752, 12.124],
  ["M6", 177.552, 12.124],
  ["M6", 188.352, 12.124],
  ["M6", 199.152, 12.124],
  ["M6", 209.952, 12.124],
  ["M6", 220.752, 12.124],
  ["M6", 231.552, 12.124],
  ["M6", 242.352, 12.124],
  ["M6", 253.152, 12.124],
  ["M6", 263.952, 12.124],
  ["M6", 274.752, 12.124],
  ["M6", 285.552, 12.124],
  ["M6", 296.352, 12.124],
  ["M6", 307.152, 12.124],
  ["M6", 317.952, 12.124],
  ["M6", 328.752, 12.124],
  ["M6", 339.552, 12.124],
  ["M6", 350.352, 12.124],
  ["M6", 4.752, 17.500],
  ["M6", 15.552, 17.500],
  ["M6", 26.352, 17.500],
  ["M6", 37.152, 17.500],
  ["M6", 47.952, 17.500],
  ["M6", 58.752, 17.500],
  ["M6", 69.552, 17.500],
  ["M6", 80.352, 17.500],
  ["M6", 91.152, 17.500],
  ["M6", 101.952, 17.500],
  ["M6", 112.752, 17.500],
  ["M6", 123.552, 17.500],
  ["M6", 134.352, 17.500],
  ["M6", 145.152, 17.500],
  ["M6", 155.952, 17.500],
  ["M6", 166.752, 17.500],
  ["M6", 177.552, 17.500],
  ["M6", 188.352, 17.500],
  ["M6", 199.152, 17.500],
  ["M6", 209.952, 17.500],
  ["M6", 220.752, 17.500],
  ["M6", 231.552, 17.500],
  ["M6", 242.352, 17.500],
  ["M6", 253.152, 17.500],
  ["M6", 263.952, 17.500],
  ["M6", 274.752, 17.500],
  ["M6", 285.552, 17.500],
  ["M6", 296.352, 17.500],
  ["M6", 307.152, 17.500],
  ["M6", 317.952, 17.500],
  ["M6", 328.752, 17.500],
  ["M6", 339.552, 17.500],
  ["M6", 350.352, 17.500],
  ["M6", 4.752, 22.620],
  ["M6", 15.552, 22.620],
  ["M6", 26.352, 22.620],
  ["M6", 37.152, 22.620],
  ["M6", 47.952, 22.620],
  ["M6", 58.752, 22.620],
  ["M6", 69.552, 22.620],
  ["M6", 80.352, 22.620],
  ["M6", 91.152, 22.620],
  ["M6", 101.952, 22.620],
  ["M6", 112.752, 22.620],
  ["M6", 123.552, 22.620],
  ["M6", 134.352, 22.620],
  ["M6", 145.152, 22.620],
  ["M6", 155.952, 22.620],
  ["M6", 166.752, 22.620],
  ["M6", 177.552, 22.620],
  ["M6", 188.352, 22.620],
  ["M6", 199.152, 22.620],
  ["M6", 209.952, 22.620],
  ["M6", 220.752, 22.620],
  ["M6", 231.552, 22.620],
  ["M6", 242.352, 22.620],
  ["M6", 253.152, 22.620],
  ["M6", 263.952, 22.620],
  ["M6", 274.752, 22.620],
  ["M6", 285.552, 22.620],
  ["M6", 296.352, 22.620],
  ["M6", 307.152, 22.620],
  ["M6", 317.952, 22.620],
  ["M6", 328.752, 22.620],
  ["M6", 339.552, 22.620],
  ["M6", 350.352, 22.620],
  ["M6", 4.752, 27.996],
  ["M6", 15.552, 27.996],
  ["M6", 26.352, 27.996],
  ["M6", 37.152, 27.996],
  ["M6", 47.952, 27.996],
  ["M6", 58.752, 27.996],
  ["M6", 69.552, 27.996],
  ["M6", 80.352, 27.996],
  ["M6", 91.152, 27.996],
  ["M6", 101.952, 27.996],
  ["M6", 112.752, 27.996],
  ["M6", 123.552, 27.996],
  ["M6", 134.352, 27.996],
  ["M6", 145.152, 27.996],
  ["M6", 155.952, 27.996],
  ["M6", 166.752, 27.996],
  ["M6", 177.552, 27.996],
  ["M6", 188.352, 27.996],
  ["M6", 199.152, 27.996],
  ["M6", 209.952, 27.996],
  ["M6", 220.752, 27.996],
  ["M6", 231.552, 27.996],
  ["M6", 242.352, 27.996],
  ["M6", 253.152, 27.996],
  ["M6", 263.952, 27.996],
  ["M6", 274.752, 27.996],
  ["M6", 285.552, 27.996],
  ["M6", 296.352, 27.996],
  ["M6", 307.152, 27.996],
  ["M6", 317.952, 27.996],
  ["M6", 328.752, 27.996],
  ["M6", 339.552, 27.996],
  ["M6", 350.352, 27.996],
  ["M6", 4.752, 33.372],
  ["M6", 15.552, 33.372],
  ["M6", 26.352, 33.372],
  ["M6", 37.152, 33.372],
  ["M6", 47.952, 33.372],
  ["M6", 58.752, 33.372],
  ["M6", 69.552, 33.372],
  ["M6", 80.352, 33.372],
  ["M6", 91.152, 33.372],
  ["M6", 101.952, 33.372],
  ["M6", 112.752, 33.372],
  ["M6", 123.552, 33.372],
  ["M6", 134.352, 33.372],
  ["M6", 145.152, 33.372],
  ["M6", 155.952, 33.372],
  ["M6", 166.752, 33.372],
  ["M6", 177.552, 33.372],
  ["M6", 188.352, 33.372],
  ["M6", 199.152, 33.372],
  ["M6", 209.952, 33.372],
  ["M6", 220.752, 33.372],
  ["M6", 231.552, 33.372],
  ["M6", 242.352, 33.372],
  ["M6", 253.152, 33.372],
  ["M6", 263.952, 33.372],
  ["M6", 274.752, 33.372],
  ["M6", 285.552, 33.372],
  ["M6", 296.352, 33.372],
  ["M6", 307.152, 33.372],
  ["M6", 317.952, 33.372],
  ["M6", 328.752, 33.372],
  ["M6", 339.552, 33.372],
  ["M6", 350.352, 33.372],
  ["M6", 4.752, 44.316],
  ["M6", 15.552, 44.316],
  ["M6", 26.352, 44.316],
  ["M6", 37.152, 44.316],
  ["M6", 47.952, 44.316],
  ["M6", 58.752, 44.316],
  ["M6", 69.552, 44.316],
  ["M6", 80.352, 44.316],
  ["M6", 91.152, 44.316],
  ["M6", 101.952, 44.316],
  ["M6", 112.752, 44.316],
  ["M6", 123.552, 44.316],
  ["M6", 134.352, 44.316],
  ["M6", 145.152, 44.316],
  ["M6", 155.952, 44.316],
  ["M6", 166.752, 44.316],
  ["M6", 177.552, 44.316],
  ["M6", 188.352, 44.316],
  ["M6", 199.152, 44.316],
  ["M6", 209.952, 44.316],
  ["M6", 220.752, 44.316],
  ["M6", 231.552, 44.316],
  ["M6", 242.352, 44.316],
  ["M6", 253.152, 44.316],
  ["M6", 263.952, 44.316],
  ["M6", 274.752, 44.316],
  ["M6", 285.552, 44.316],
  ["M6", 296.352, 44.316],
  ["M6", 307.152, 44.316],
  ["M6", 317.952, 44.316],
  ["M6", 328.752, 44.316],
  ["M6", 339.552, 44.316],
  ["M6", 350.352, 44.316],
  ["M6", 4.752, 49.756],
  ["M6", 15.552, 49.756],
  ["M6", 26.352, 49.756],
  ["M6", 37.152, 49.756],
  ["M6", 47.952, 49.756],
  ["M6", 58.752, 49.756],
  ["M6", 69.552, 49.756],
  ["M6", 80.352, 49.756],
  ["M6", 91.152, 49.756],
  ["M6", 101.952, 49.756],
  ["M6", 112.752, 49.756],
  ["M6", 123.552, 49.756],
  ["M6", 134.352, 49.756],
  ["M6", 145.152, 49.756],
  ["M6", 155.952, 49.756],
  ["M6", 166.752, 49.756],
  ["M6", 177.552, 49.756],
  ["M6", 188.352, 49.756],
  ["M6", 199.152, 49.756],
  ["M6", 209.952, 49.756],
  ["M6", 220.752, 49.756],
  ["M6", 231.552, 49.756],
  ["M6", 242.352, 49.756],
  ["M6", 253.152, 49.756],
  ["M6", 263.952, 49.756],
  ["M6", 274.752, 49.756],
  ["M6", 285.552, 49.756],
  ["M6", 296.352, 49.756],
  ["M6", 307.152, 49.756],
  ["M6", 317.952, 49.756],
  ["M6", 328.752, 49.756],
  ["M6", 339.552, 49.756],
  ["M6", 350.352, 49.756],
  ["M6", 4.752, 55.132],
  ["M6", 15.552, 55.132],
  ["M6", 26.352, 55.132],
  ["M6", 37.152, 55.132],
  ["M6", 47.952, 55.132],
  ["M6", 58.752, 55.132],
  ["M6", 69.552, 55.132],
  ["M6", 80.352, 55.132],
  ["M6", 91.152, 55.132],
  ["M6", 101.952, 55.132],
  ["M6", 112.752, 55.132],
  ["M6", 123.552, 55.132],
  ["M6", 134.352, 55.132],
  ["M6", 145.152, 55.132],
  ["M6", 155.952, 55.132],
  ["M6", 166.752, 55.132],
  ["M6", 177.552, 55.132],
  ["M6", 188.352, 55.132],
  ["M6", 199.152, 55.132],
  ["M6", 209.952, 55.132],
  ["M6", 220.752, 55.132],
  ["M6", 231.552, 55.132],
  ["M6", 242.352, 55.132],
  ["M6", 253.152, 55.132],
  ["M6", 263.952, 55.132],
  ["M6", 274.752, 55.132],
  ["M6", 285.552, 55.132],
  ["M6", 296.352, 55.132],
  ["M6", 307.152, 55.132],
  ["M6", 317.952, 55.132],
  ["M6", 328.752, 55.132],
  ["M6", 339.552, 55.132],
  ["M6", 350.352, 55.132],
  ["M6", 4.752, 60.508],
  ["M6", 15.552, 60.508],
  ["M6", 26.352, 60.508],
  ["M6", 37.152, 60.508],
  ["M6", 47.952, 60.508],
  ["M6", 58.752, 60.508],
  ["M6", 69.552, 60.508],
  ["M6", 80.352, 60.508],
  ["M6", 91.152, 60.508],
  ["M6", 101.952, 60.508],
  ["M6", 112.752, 60.508],
  ["M6", 123.552, 60.508],
  ["M6", 134.352, 60.508],
  ["M6", 145.152, 60.508],
  ["M6", 155.952, 60.508],
  ["M6", 166.752, 60.508],
  ["M6", 177.552, 60.508],
  ["M6", 188.352, 60.508],
  ["M6", 199.152, 60.508],
  ["M6", 209.952, 60.508],
  ["M6", 220.752, 60.508],
  ["M6", 231.552, 60.508],
  ["M6", 242.352, 60.508],
  ["M6", 253.152, 60.508],
  ["M6", 263.952, 60.508],
  ["M6", 274.752, 60.508],
  ["M6", 285.552, 60.508],
  ["M6", 296.352, 60.508],
  ["M6", 307.152, 60.508],
  ["M6", 317.952, 60.508],
  ["M6", 328.752, 60.508],
  ["M6", 339.552, 60.508],
  ["M6", 350.352, 60.508],
  ["M6", 4.752, 66.140],
  ["M6", 15.552, 66.140],
  ["M6", 26.352, 66.140],
  ["M6", 37.152, 66.140],
  ["M6", 47.952, 66.140],
  ["M6", 58.752, 66.140],
  ["M6", 69.552, 66.140],
  ["M6", 80.352, 66.140],
  ["M6", 91.152, 66.140],
  ["M6", 101.952, 66.140],
  ["M6", 112.752, 66.140],
  ["M6", 123.552, 66.140],
  ["M6", 134.352, 66.140],
  ["M6", 145.152, 66.140],
  ["M6", 155.952, 66.140],
  ["M6", 166.752, 66.140],
  ["M6", 177.552, 66.140],
  ["M6", 188.352, 66.140],
  ["M6", 199.152, 66.140],
  ["M6", 209.952, 66.140],
  ["M6", 220.752, 66.140],
  ["M6", 231.552, 66.140],
  ["M6", 242.352, 66.140],
  ["M6", 253.152, 66.140],
  ["M6", 263.952, 66.140],
  ["M6", 274.752, 66.140],
  ["M6", 285.552, 66.140],
  ["M6", 296.352, 66.140],
  ["M6", 307.152, 66.140],
  ["M6", 317.952, 66.140],
  ["M6", 328.752, 66.140],
  ["M6", 339.552, 66.140],
  ["M6", 350.352, 66.140],
  ["M6", 4.752, 71.516],
  ["M6", 15.552, 71.516],
  ["M6", 26.352, 71.516],
  ["M6", 37.152, 71.516],
  ["M6", 47.952, 71.516],
  ["M6", 58.752, 71.516],
  ["M6", 69.552, 71.516],
  ["M6", 80.352, 71.516],
  ["M6", 91.152, 71.516],
  ["M6", 101.952, 71.516],
  ["M6", 112.752, 71.516],
  ["M6", 123.552, 71.516],
  ["M6", 134.352, 71.516],
  ["M6", 145.152, 71.516],
  ["M6", 155.952, 71.516],
  ["M6", 166.752, 71.516],
  ["M6", 177.552, 71.516],
  ["M6", 188.352, 71.516],
  ["M6", 199.152, 71.516],
  ["M6", 209.952, 71.516],
  ["M6", 220.752, 71.516],
  ["M6", 231.552, 71.516],
  ["M6", 242.352, 71.516],
  ["M6", 253.152, 71.516],
  ["M6", 263.952, 71.516],
  ["M6", 274.752, 71.516],
  ["M6", 285.552, 71.516],
  ["M6", 296.352, 71.516],
  ["M6", 307.152, 71.516],
  ["M6", 317.952, 71.516],
  ["M6", 328.752, 71.516],
  ["M6", 339.552, 71.516],
  ["M6", 350.352, 71.516],
  ["M6", 4.752, 76.892],
  ["M6", 15.552, 76.892],
  ["M6", 26.352, 76.892],
  ["M6", 37.152, 76.892],
  ["M6", 47.952, 76.892],
  ["M6", 58.752, 76.892],
  ["M6", 69.552, 76.892],
  ["M6", 80.352, 76.892],
  ["M6", 91.152, 76.892],
  ["M6", 101.952, 76.892],
  ["M6", 112.752, 76.892],
  ["M6", 123.552, 76.892],
  ["M6", 134.352, 76.892],
  ["M6", 145.152, 76.892],
  ["M6", 155.952, 76.892],
  ["M6", 166.752, 76.892],
  ["M6", 177.552, 76.892],
  ["M6", 188.352, 76.892],
  ["M6", 199.152, 76.892],
  ["M6", 209.952, 76.892],
  ["M6", 220.752, 76.892],
  ["M6", 231.552, 76.892],
  ["M6", 242.352, 76.892],
  ["M6", 253.152, 76.892],
  ["M6", 263.952, 76.892],
  ["M6", 274.752, 76.892],
  ["M6", 285.552, 76.892],
  ["M6", 296.352, 76.892],
  ["M6", 307.152, 76.892],
  ["M6", 317.952, 76.892],
  ["M6", 328.752, 76.892],
  ["M6", 339.552, 76.892],
  ["M6", 350.352, 76.892],
]
