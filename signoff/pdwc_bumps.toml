# ---------------------------------------------------------------------------
# pdwc_bumps.toml    Bump supply points of the top level
# ---------------------------------------------------------------------------
# Written by flow/top/bumps.py from the top's DEF: 84 VDD and 80 VSS bumps,
# 48 um apart in rows 44.4 um apart for each rail, points on the M9 straps under 16 um pads.

[power.sources]
VDD = [
  ["M9", 22.280, 5.400],
  ["M9", 22.280, 11.400],
  ["M9", 22.280, 17.400],
  ["M9", 30.280, 5.400],
  ["M9", 30.280, 11.400],
  ["M9", 30.280, 17.400],
  ["M9", 62.280, 5.400],
  ["M9", 62.280, 11.400],
  ["M9", 62.280, 17.400],
  ["M9", 70.280, 5.400],
  ["M9", 70.280, 11.400],
  ["M9", 70.280, 17.400],
  ["M9", 78.280, 5.400],
  ["M9", 78.280, 11.400],
  ["M9", 78.280, 17.400],
  ["M9", 110.280, 5.400],
  ["M9", 110.280, 11.400],
  ["M9", 110.280, 17.400],
  ["M9", 118.280, 5.400],
  ["M9", 118.280, 11.400],
  ["M9", 118.280, 17.400],
  ["M9", 126.280, 5.400],
  ["M9", 126.280, 11.400],
  ["M9", 126.280, 17.400],
  ["M9", 158.280, 5.400],
  ["M9", 158.280, 11.400],
  ["M9", 158.280, 17.400],
  ["M9", 166.280, 5.400],
  ["M9", 166.280, 11.400],
  ["M9", 166.280, 17.400],
  ["M9", 174.280, 5.400],
  ["M9", 174.280, 11.400],
  ["M9", 174.280, 17.400],
  ["M9", 206.280, 5.400],
  ["M9", 206.280, 11.400],
  ["M9", 206.280, 17.400],
  ["M9", 214.280, 5.400],
  ["M9", 214.280, 11.400],
  ["M9", 214.280, 17.400],
  ["M9", 222.280, 5.400],
  ["M9", 222.280, 11.400],
  ["M9", 222.280, 17.400],
  ["M9", 254.280, 5.400],
  ["M9", 254.280, 11.400],
  ["M9", 254.280, 17.400],
  ["M9", 262.280, 5.400],
  ["M9", 262.280, 11.400],
  ["M9", 262.280, 17.400],
  ["M9", 270.280, 5.400],
  ["M9", 270.280, 11.400],
  ["M9", 270.280, 17.400],
  ["M9", 302.280, 5.400],
  ["M9", 302.280, 11.400],
  ["M9", 302.280, 17.400],
  ["M9", 310.280, 5.400],
  ["M9", 310.280, 11.400],
  ["M9", 310.280, 17.400],
  ["M9", 318.280, 5.400],
  ["M9", 318.280, 11.400],
  ["M9", 318.280, 17.400],
  ["M9", 350.280, 5.400],
  ["M9", 350.280, 11.400],
  ["M9", 350.280, 17.400],
  ["M9", 358.280, 5.400],
  ["M9", 358.280, 11.400],
  ["M9", 358.280, 17.400],
  ["M9", 366.280, 5.400],
  ["M9", 366.280, 11.400],
  ["M9", 366.280, 17.400],
  ["M9", 398.280, 5.400],
  ["M9", 398.280, 11.400],
  ["M9", 398.280, 17.400],
  ["M9", 406.280, 5.400],
  ["M9", 406.280, 11.400],
  ["M9", 406.280, 17.400],
  ["M9", 414.280, 5.400],
  ["M9", 414.280, 11.400],
  ["M9", 414.280, 17.400],
  ["M9", 446.280, 5.400],
  ["M9", 446.280, 11.400],
  ["M9", 446.280, 17.400],
  ["M9", 454.280, 5.400],
  ["M9", 454.280, 11.400],
  ["M9", 454.280, 17.400],
  ["M9", 462.280, 5.400],
  ["M9", 462.280, 11.400],
  ["M9", 462.280, 17.400],
  ["M9", 494.280, 5.400],
  ["M9", 494.280, 11.400],
  ["M9", 494.280, 17.400],
  ["M9", 502.280, 5.400],
  ["M9", 502.280, 11.400],
  ["M9", 502.280, 17.400],
  ["M9", 510.280, 5.400],
  ["M9", 510.280, 11.400],
  ["M9", 510.280, 17.400],
  ["M9", 542.280, 5.400],
  ["M9", 542.280, 11.400],
  ["M9", 542.280, 17.400],
  ["M9", 550.280, 5.400],
  ["M9", 550.280, 11.400],
  ["M9", 550.280, 17.400],
  ["M9", 558.280, 5.400],
  ["M9", 558.280, 11.400],
  ["M9", 558.280, 17.400],
  ["M9", 590.280, 5.400],
  ["M9", 590.280, 11.400],
  ["M9", 590.280, 17.400],
  ["M9", 598.280, 5.400],
  ["M9", 598.280, 11.400],
  ["M9", 598.280, 17.400],
  ["M9", 606.280, 5.400],
  ["M9", 606.280, 11.400],
  ["M9", 606.280, 17.400],
  ["M9", 638.280, 5.400],
  ["M9", 638.280, 11.400],
  ["M9", 638.280, 17.400],
  ["M9", 646.280, 5.400],
  ["M9", 646.280, 11.400],
  ["M9", 646.280, 17.400],
  ["M9", 654.280, 5.400],
  ["M9", 654.280, 11.400],
  ["M9", 654.280, 17.400],
  ["M9", 686.280, 5.400],
  ["M9", 686.280, 11.400],
  ["M9", 686.280, 17.400],
  ["M9", 694.280, 5.400],
  ["M9", 694.280, 11.400],
  ["M9", 694.280, 17.400],
  ["M9", 702.280, 5.400],
  ["M9", 702.280, 11.400],
  ["M9", 702.280, 17.400],
  ["M9", 734.280, 5.400],
  ["M9", 734.280, 11.400],
  ["M9", 734.280, 17.400],
  ["M9", 742.280, 5.400],
  ["M9", 742.280, 11.400],
  ["M9", 742.280, 17.400],
  ["M9", 750.280, 5.400],
  ["M9", 750.280, 11.400],
  ["M9", 750.280, 17.400],
  ["M9", 782.280, 5.400],
  ["M9", 782.280, 11.400],
  ["M9", 782.280, 17.400],
  ["M9", 790.280, 5.400],
  ["M9", 790.280, 11.400],
  ["M9", 790.280, 17.400],
  ["M9", 798.280, 5.400],
  ["M9", 798.280, 11.400],
  ["M9", 798.280, 17.400],
  ["M9", 830.280, 5.400],
  ["M9", 830.280, 11.400],
  ["M9", 830.280, 17.400],
  ["M9", 838.280, 5.400],
  ["M9", 838.280, 11.400],
  ["M9", 838.280, 17.400],
  ["M9", 846.280, 5.400],
  ["M9", 846.280, 11.400],
  ["M9", 846.280, 17.400],
  ["M9", 878.280, 5.400],
  ["M9", 878.280, 11.400],
  ["M9", 878.280, 17.400],
  ["M9", 886.280, 5.400],
  ["M9", 886.280, 11.400],
  ["M9", 886.280, 17.400],
  ["M9", 894.280, 5.400],
  ["M9", 894.280, 11.400],
  ["M9", 894.280, 17.400],
  ["M9", 926.280, 5.400],
  ["M9", 926.280, 11.400],
  ["M9", 926.280, 17.400],
  ["M9", 934.280, 5.400],
  ["M9", 934.280, 11.400],
  ["M9", 934.280, 17.400],
  ["M9", 942.280, 5.400],
  ["M9", 942.280, 11.400],
  ["M9", 942.280, 17.400],
  ["M9", 974.280, 5.400],
  ["M9", 974.280, 11.400],
  ["M9", 974.280, 17.400],
  ["M9", 982.280, 5.400],
  ["M9", 982.280, 11.400],
  ["M9", 982.280, 17.400],
  ["M9", 990.280, 5.400],
  ["M9", 990.280, 11.400],
  ["M9", 990.280, 17.400],
  ["M9", 22.280, 49.800],
  ["M9", 22.280, 55.800],
  ["M9", 22.280, 61.800],
  ["M9", 30.280, 49.800],
  ["M9", 30.280, 55.800],
  ["M9", 30.280, 61.800],
  ["M9", 62.280, 49.800],
  ["M9", 62.280, 55.800],
  ["M9", 62.280, 61.800],
  ["M9", 70.280, 49.800],
  ["M9", 70.280, 55.800],
  ["M9", 70.280, 61.800],
  ["M9", 78.280, 49.800],
  ["M9", 78.280, 55.800],
  ["M9", 78.280, 61.800],
  ["M9", 110.280, 49.800],
  ["M9", 110.280, 55.800],
  ["M9", 110.280, 61.800],
  ["M9", 118.280, 49.800],
  ["M9", 118.280, 55.800],
  ["M9", 118.280, 61.800],
  ["M9", 126.280, 49.800],
  ["M9", 126.280, 55.800],
  ["M9", 126.280, 61.800],
  ["M9", 158.280, 49.800],
  ["M9", 158.280, 55.800],
  ["M9", 158.280, 61.800],
  ["M9", 166.280, 49.800],
  ["M9", 166.280, 55.800],
  ["M9", 166.280, 61.800],
  ["M9", 174.280, 49.800],
  ["M9", 174.280, 55.800],
  ["M9", 174.280, 61.800],
  ["M9", 206.280, 49.800],
  ["M9", 206.280, 55.800],
  ["M9", 206.280, 61.800],
  ["M9", 214.280, 49.800],
  ["M9", 214.280, 55.800],
  ["M9", 214.280, 61.800],
  ["M9", 222.280, 49.800],
  ["M9", 222.280, 55.800],
  ["M9", 222.280, 61.800],
  ["M9", 254.280, 49.800],
  ["M9", 254.280, 55.800],
  ["M9", 254.280, 61.800],
  ["M9", 262.280, 49.800],
  ["M9", 262.280, 55.800],
  ["M9", 262.280, 61.800],
  ["M9", 270.280, 49.800],
  ["M9", 270.280, 55.800],
  ["M9", 270.280, 61.800],
  ["M9", 302.280, 49.800],
  ["M9", 302.280, 55.800],
  ["M9", 302.280, 61.800],
  ["M9", 310.280, 49.800],
  ["M9", 310.280, 55.800],
  ["M9", 310.280, 61.800],
  ["M9", 318.280, 49.800],
  ["M9", 318.280, 55.800],
  ["M9", 318.280, 61.800],
  ["M9", 350.280, 49.800],
  ["M9", 350.280, 55.800],
  ["M9", 350.280, 61.800],
  ["M9", 358.280, 49.800],
  ["M9", 358.280, 55.800],
  ["M9", 358.280, 61.800],
  ["M9", 366.280, 49.800],
  ["M9", 366.280, 55.800],
  ["M9", 366.280, 61.800],
  ["M9", 398.280, 49.800],
  ["M9", 398.280, 55.800],
  ["M9", 398.280, 61.800],
  ["M9", 406.280, 49.800],
  ["M9", 406.280, 55.800],
  ["M9", 406.280, 61.800],
  ["M9", 414.280, 49.800],
  ["M9", 414.280, 55.800],
  ["M9", 414.280, 61.800],
  ["M9", 446.280, 49.800],
  ["M9", 446.280, 55.800],
  ["M9", 446.280, 61.800],
  ["M9", 454.280, 49.800],
  ["M9", 454.280, 55.800],
  ["M9", 454.280, 61.800],
  ["M9", 462.280, 49.800],
  ["M9", 462.280, 55.800],
  ["M9", 462.280, 61.800],
  ["M9", 494.280, 49.800],
  ["M9", 494.280, 55.800],
  ["M9", 494.280, 61.800],
  ["M9", 502.280, 49.800],
  ["M9", 502.280, 55.800],
  ["M9", 502.280, 61.800],
  ["M9", 510.280, 49.800],
  ["M9", 510.280, 55.800],
  ["M9", 510.280, 61.800],
  ["M9", 542.280, 49.800],
  ["M9", 542.280, 55.800],
  ["M9", 542.280, 61.800],
  ["M9", 550.280, 49.800],
  ["M9", 550.280, 55.800],
  ["M9", 550.280, 61.800],
  ["M9", 558.280, 49.800],
  ["M9", 558.280, 55.800],
  ["M9", 558.280, 61.800],
  ["M9", 590.280, 49.800],
  ["M9", 590.280, 55.800],
  ["M9", 590.280, 61.800],
  ["M9", 598.280, 49.800],
  ["M9", 598.280, 55.800],
  ["M9", 598.280, 61.800],
  ["M9", 606.280, 49.800],
  ["M9", 606.280, 55.800],
  ["M9", 606.280, 61.800],
  ["M9", 638.280, 49.800],
  ["M9", 638.280, 55.800],
  ["M9", 638.280, 61.800],
  ["M9", 646.280, 49.800],
  ["M9", 646.280, 55.800],
  ["M9", 646.280, 61.800],
  ["M9", 654.280, 49.800],
  ["M9", 654.280, 55.800],
  ["M9", 654.280, 61.800],
  ["M9", 686.280, 49.800],
  ["M9", 686.280, 55.800],
  ["M9", 686.280, 61.800],
  ["M9", 694.280, 49.800],
  ["M9", 694.280, 55.800],
  ["M9", 694.280, 61.800],
  ["M9", 702.280, 49.800],
  ["M9", 702.280, 55.800],
  ["M9", 702.280, 61.800],
  ["M9", 734.280, 49.800],
  ["M9", 734.280, 55.800],
  ["M9", 734.280, 61.800],
  ["M9", 742.280, 49.800],
  ["M9", 742.280, 55.800],
  ["M9", 742.280, 61.800],
  ["M9", 750.280, 49.800],
  ["M9", 750.280, 55.800],
  ["M9", 750.280, 61.800],
  ["M9", 782.280, 49.800],
  ["M9", 782.280, 55.800],
  ["M9", 782.280, 61.800],
  ["M9", 790.280, 49.800],
  ["M9", 790.280, 55.800],
  ["M9", 790.280, 61.800],
  ["M9", 798.280, 49.800],
  ["M9", 798.280, 55.800],
  ["M9", 798.280, 61.800],
  ["M9", 830.280, 49.800],
  ["M9", 830.280, 55.800],
  ["M9", 830.280, 61.800],
  ["M9", 838.280, 49.800],
  ["M9", 838.280, 55.800],
  ["M9", 838.280, 61.800],
  ["M9", 846.280, 49.800],
  ["M9", 846.280, 55.800],
  ["M9", 846.280, 61.800],
  ["M9", 878.280, 49.800],
  ["M9", 878.280, 55.800],
  ["M9", 878.280, 61.800],
  ["M9", 886.280, 49.800],
  ["M9", 886.280, 55.800],
  ["M9", 886.280, 61.800],
  ["M9", 894.280, 49.800],
  ["M9", 894.280, 55.800],
  ["M9", 894.280, 61.800],
  ["M9", 926.280, 49.800],
  ["M9", 926.280, 55.800],
  ["M9", 926.280, 61.800],
  ["M9", 934.280, 49.800],
  ["M9", 934.280, 55.800],
  ["M9", 934.280, 61.800],
  ["M9", 942.280, 49.800],
  ["M9", 942.280, 55.800],
  ["M9", 942.280, 61.800],
  ["M9", 974.280, 49.800],
  ["M9", 974.280, 55.800],
  ["M9", 974.280, 61.800],
  ["M9", 982.280, 49.800],
  ["M9", 982.280, 55.800],
  ["M9", 982.280, 61.800],
  ["M9", 990.280, 49.800],
  ["M9", 990.280, 55.800],
  ["M9", 990.280, 61.800],
  ["M9", 22.280, 94.200],
  ["M9", 22.280, 100.200],
  ["M9", 22.280, 106.200],
  ["M9", 30.280, 94.200],
  ["M9", 30.280, 100.200],
  ["M9", 30.280, 106.200],
  ["M9", 62.280, 94.200],
  ["M9", 62.280, 100.200],
  ["M9", 62.280, 106.200],
  ["M9", 70.280, 94.200],
  ["M9", 70.280, 100.200],
  ["M9", 70.280, 106.200],
  ["M9", 78.280, 94.200],
  ["M9", 78.280, 100.200],
  ["M9", 78.280, 106.200],
  ["M9", 110.280, 94.200],
  ["M9", 110.280, 100.200],
  ["M9", 110.280, 106.200],
  ["M9", 118.280, 94.200],
  ["M9", 118.280, 100.200],
  ["M9", 118.280, 106.200],
  ["M9", 126.280, 94.200],
  ["M9", 126.280, 100.200],
  ["M9", 126.280, 106.200],
  ["M9", 158.280, 94.200],
  ["M9", 158.280, 100.200],
  ["M9", 158.280, 106.200],
  ["M9", 166.280, 94.200],
  ["M9", 166.280, 100.200],
  ["M9", 166.280, 106.200],
  ["M9", 174.280, 94.200],
  ["M9", 174.280, 100.200],
  ["M9", 174.280, 106.200],
  ["M9", 206.280, 94.200],
  ["M9", 206.280, 100.200],
  ["M9", 206.280, 106.200],
  ["M9", 214.280, 94.200],
  ["M9", 214.280, 100.200],
  ["M9", 214.280, 106.200],
  ["M9", 222.280, 94.200],
  ["M9", 222.280, 100.200],
  ["M9", 222.280, 106.200],
  ["M9", 254.280, 94.200],
  ["M9", 254.280, 100.200],
  ["M9", 254.280, 106.200],
  ["M9", 262.280, 94.200],
  ["M9", 262.280, 100.200],
  ["M9", 262.280, 106.200],
  ["M9", 270.280, 94.200],
  ["M9", 270.280, 100.200],
  ["M9", 270.280, 106.200],
  ["M9", 302.280, 94.200],
  ["M9", 302.280, 100.200],
  ["M9", 302.280, 106.200],
  ["M9", 310.280, 94.200],
  ["M9", 310.280, 100.200],
  ["M9", 310.280, 106.200],
  ["M9", 318.280, 94.200],
  ["M9", 318.280, 100.200],
  ["M9", 318.280, 106.200],
  ["M9", 350.280, 94.200],
  ["M9", 350.280, 100.200],
  ["M9", 350.280, 106.200],
  ["M9", 358.280, 94.200],
  ["M9", 358.280, 100.200],
  ["M9", 358.280, 106.200],
  ["M9", 366.280, 94.200],
  ["M9", 366.280, 100.200],
  ["M9", 366.280, 106.200],
  ["M9", 398.280, 94.200],
  ["M9", 398.280, 100.200],
  ["M9", 398.280, 106.200],
  ["M9", 406.280, 94.200],
  ["M9", 406.280, 100.200],
  ["M9", 406.280, 106.200],
  ["M9", 414.280, 94.200],
  ["M9", 414.280, 100.200],
  ["M9", 414.280, 106.200],
  ["M9", 446.280, 94.200],
  ["M9", 446.280, 100.200],
  ["M9", 446.280, 106.200],
  ["M9", 454.280, 94.200],
  ["M9", 454.280, 100.200],
  ["M9", 454.280, 106.200],
  ["M9", 462.280, 94.200],
  ["M9", 462.280, 100.200],
  ["M9", 462.280, 106.200],
  ["M9", 494.280, 94.200],
  ["M9", 494.280, 100.200],
  ["M9", 494.280, 106.200],
  ["M9", 502.280, 94.200],
  ["M9", 502.280, 100.200],
  ["M9", 502.280, 106.200],
  ["M9", 510.280, 94.200],
  ["M9", 510.280, 100.200],
  ["M9", 510.280, 106.200],
  ["M9", 542.280, 94.200],
  ["M9", 542.280, 100.200],
  ["M9", 542.280, 106.200],
  ["M9", 550.280, 94.200],
  ["M9", 550.280, 100.200],
  ["M9", 550.280, 106.200],
  ["M9", 558.280, 94.200],
  ["M9", 558.280, 100.200],
  ["M9", 558.280, 106.200],
  ["M9", 590.280, 94.200],
  ["M9", 590.280, 100.200],
  ["M9", 590.280, 106.200],
  ["M9", 598.280, 94.200],
  ["M9", 598.280, 100.200],
  ["M9", 598.280, 106.200],
  ["M9", 606.280, 94.200],
  ["M9", 606.280, 100.200],
  ["M9", 606.280, 106.200],
  ["M9", 638.280, 94.200],
  ["M9", 638.280, 100.200],
  ["M9", 638.280, 106.200],
  ["M9", 646.280, 94.200],
  ["M9", 646.280, 100.200],
  ["M9", 646.280, 106.200],
  ["M9", 654.280, 94.200],
  ["M9", 654.280, 100.200],
  ["M9", 654.280, 106.200],
  ["M9", 686.280, 94.200],
  ["M9", 686.280, 100.200],
  ["M9", 686.280, 106.200],
  ["M9", 694.280, 94.200],
  ["M9", 694.280, 100.200],
  ["M9", 694.280, 106.200],
  ["M9", 702.280, 94.200],
  ["M9", 702.280, 100.200],
  ["M9", 702.280, 106.200],
  ["M9", 734.280, 94.200],
  ["M9", 734.280, 100.200],
  ["M9", 734.280, 106.200],
  ["M9", 742.280, 94.200],
  ["M9", 742.280, 100.200],
  ["M9", 742.280, 106.200],
  ["M9", 750.280, 94.200],
  ["M9", 750.280, 100.200],
  ["M9", 750.280, 106.200],
  ["M9", 782.280, 94.200],
  ["M9", 782.280, 100.200],
  ["M9", 782.280, 106.200],
  ["M9", 790.280, 94.200],
  ["M9", 790.280, 100.200],
  ["M9", 790.280, 106.200],
  ["M9", 798.280, 94.200],
  ["M9", 798.280, 100.200],
  ["M9", 798.280, 106.200],
  ["M9", 830.280, 94.200],
  ["M9", 830.280, 100.200],
  ["M9", 830.280, 106.200],
  ["M9", 838.280, 94.200],
  ["M9", 838.280, 100.200],
  ["M9", 838.280, 106.200],
  ["M9", 846.280, 94.200],
  ["M9", 846.280, 100.200],
  ["M9", 846.280, 106.200],
  ["M9", 878.280, 94.200],
  ["M9", 878.280, 100.200],
  ["M9", 878.280, 106.200],
  ["M9", 886.280, 94.200],
  ["M9", 886.280, 100.200],
  ["M9", 886.280, 106.200],
  ["M9", 894.280, 94.200],
  ["M9", 894.280, 100.200],
  ["M9", 894.280, 106.200],
  ["M9", 926.280, 94.200],
  ["M9", 926.280, 100.200],
  ["M9", 926.280, 106.200],
  ["M9", 934.280, 94.200],
  ["M9", 934.280, 100.200],
  ["M9", 934.280, 106.200],
  ["M9", 942.280, 94.200],
  ["M9", 942.280, 100.200],
  ["M9", 942.280, 106.200],
  ["M9", 974.280, 94.200],
  ["M9", 974.280, 100.200],
  ["M9", 974.280, 106.200],
  ["M9", 982.280, 94.200],
  ["M9", 982.280, 100.200],
  ["M9", 982.280, 106.200],
  ["M9", 990.280, 94.200],
  ["M9", 990.280, 100.200],
  ["M9", 990.280, 106.200],
  ["M9", 22.280, 138.600],
  ["M9", 22.280, 144.600],
  ["M9", 22.280, 150.600],
  ["M9", 30.280, 138.600],
  ["M9", 30.280, 144.600],
  ["M9", 30.280, 150.600],
  ["M9", 62.280, 138.600],
  ["M9", 62.280, 144.600],
  ["M9", 62.280, 150.600],
  ["M9", 70.280, 138.600],
  ["M9", 70.280, 144.600],
  ["M9", 70.280, 150.600],
  ["M9", 78.280, 138.600],
  ["M9", 78.280, 144.600],
  ["M9", 78.280, 150.600],
  ["M9", 110.280, 138.600],
  ["M9", 110.280, 144.600],
  ["M9", 110.280, 150.600],
  ["M9", 118.280, 138.600],
  ["M9", 118.280, 144.600],
  ["M9", 118.280, 150.600],
  ["M9", 126.280, 138.600],
  ["M9", 126.280, 144.600],
  ["M9", 126.280, 150.600],
  ["M9", 158.280, 138.600],
  ["M9", 158.280, 144.600],
  ["M9", 158.280, 150.600],
  ["M9", 166.280, 138.600],
  ["M9", 166.280, 144.600],
  ["M9", 166.280, 150.600],
  ["M9", 174.280, 138.600],
  ["M9", 174.280, 144.600],
  ["M9", 174.280, 150.600],
  ["M9", 206.280, 138.600],
  ["M9", 206.280, 144.600],
  ["M9", 206.280, 150.600],
  ["M9", 214.280, 138.600],
  ["M9", 214.280, 144.600],
  ["M9", 214.280, 150.600],
  ["M9", 222.280, 138.600],
  ["M9", 222.280, 144.600],
  ["M9", 222.280, 150.600],
  ["M9", 254.280, 138.600],
  ["M9", 254.280, 144.600],
  ["M9", 254.280, 150.600],
  ["M9", 262.280, 138.600],
  ["M9", 262.280, 144.600],
  ["M9", 262.280, 150.600],
  ["M9", 270.280, 138.600],
  ["M9", 270.280, 144.600],
  ["M9", 270.280, 150.600],
  ["M9", 302.280, 138.600],
  ["M9", 302.280, 144.600],
  ["M9", 302.280, 150.600],
  ["M9", 310.280, 138.600],
  ["M9", 310.280, 144.600],
  ["M9", 310.280, 150.600],
  ["M9", 318.280, 138.600],
  ["M9", 318.280, 144.600],
  ["M9", 318.280, 150.600],
  ["M9", 350.280, 138.600],
  ["M9", 350.280, 144.600],
  ["M9", 350.280, 150.600],
  ["M9", 358.280, 138.600],
  ["M9", 358.280, 144.600],
  ["M9", 358.280, 150.600],
  ["M9", 366.280, 138.600],
  ["M9", 366.280, 144.600],
  ["M9", 366.280, 150.600],
  ["M9", 398.280, 138.600],
  ["M9", 398.280, 144.600],
  ["M9", 398.280, 150.600],
  ["M9", 406.280, 138.600],
  ["M9", 406.280, 144.600],
  ["M9", 406.280, 150.600],
  ["M9", 414.280, 138.600],
  ["M9", 414.280, 144.600],
  ["M9", 414.280, 150.600],
  ["M9", 446.280, 138.600],
  ["M9", 446.280, 144.600],
  ["M9", 446.280, 150.600],
  ["M9", 454.280, 138.600],
  ["M9", 454.280, 144.600],
  ["M9", 454.280, 150.600],
  ["M9", 462.280, 138.600],
  ["M9", 462.280, 144.600],
  ["M9", 462.280, 150.600],
  ["M9", 494.280, 138.600],
  ["M9", 494.280, 144.600],
  ["M9", 494.280, 150.600],
  ["M9", 502.280, 138.600],
  ["M9", 502.280, 144.600],
  ["M9", 502.280, 150.600],
  ["M9", 510.280, 138.600],
  ["M9", 510.280, 144.600],
  ["M9", 510.280, 150.600],
  ["M9", 542.280, 138.600],
  ["M9", 542.280, 144.600],
  ["M9", 542.280, 150.600],
  ["M9", 550.280, 138.600],
  ["M9", 550.280, 144.600],
  ["M9", 550.280, 150.600],
  ["M9", 558.280, 138.600],
  ["M9", 558.280, 144.600],
  ["M9", 558.280, 150.600],
  ["M9", 590.280, 138.600],
  ["M9", 590.280, 144.600],
  ["M9", 590.280, 150.600],
  ["M9", 598.280, 138.600],
  ["M9", 598.280, 144.600],
  ["M9", 598.280, 150.600],
  ["M9", 606.280, 138.600],
  ["M9", 606.280, 144.600],
  ["M9", 606.280, 150.600],
  ["M9", 638.280, 138.600],
  ["M9", 638.280, 144.600],
  ["M9", 638.280, 150.600],
  ["M9", 646.280, 138.600],
  ["M9", 646.280, 144.600],
  ["M9", 646.280, 150.600],
  ["M9", 654.280, 138.600],
  ["M9", 654.280, 144.600],
  ["M9", 654.280, 150.600],
  ["M9", 686.280, 138.600],
  ["M9", 686.280, 144.600],
  ["M9", 686.280, 150.600],
  ["M9", 694.280, 138.600],
  ["M9", 694.280, 144.600],
  ["M9", 694.280, 150.600],
  ["M9", 702.280, 138.600],
  ["M9", 702.280, 144.600],
  ["M9", 702.280, 150.600],
  ["M9", 734.280, 138.600],
  ["M9", 734.280, 144.600],
  ["M9", 734.280, 150.600],
  ["M9", 742.280, 138.600],
  ["M9", 742.280, 144.600],
  ["M9", 742.280, 150.600],
  ["M9", 750.280, 138.600],
  ["M9", 750.280, 144.600],
  ["M9", 750.280, 150.600],
  ["M9", 782.280, 138.600],
  ["M9", 782.280, 144.600],
  ["M9", 782.280, 150.600],
  ["M9", 790.280, 138.600],
  ["M9", 790.280, 144.600],
  ["M9", 790.280, 150.600],
  ["M9", 798.280, 138.600],
  ["M9", 798.280, 144.600],
  ["M9", 798.280, 150.600],
  ["M9", 830.280, 138.600],
  ["M9", 830.280, 144.600],
  ["M9", 830.280, 150.600],
  ["M9", 838.280, 138.600],
  ["M9", 838.280, 144.600],
  ["M9", 838.280, 150.600],
  ["M9", 846.280, 138.600],
  ["M9", 846.280, 144.600],
  ["M9", 846.280, 150.600],
  ["M9", 878.280, 138.600],
  ["M9", 878.280, 144.600],
  ["M9", 878.280, 150.600],
  ["M9", 886.280, 138.600],
  ["M9", 886.280, 144.600],
  ["M9", 886.280, 150.600],
  ["M9", 894.280, 138.600],
  ["M9", 894.280, 144.600],
  ["M9", 894.280, 150.600],
  ["M9", 926.280, 138.600],
  ["M9", 926.280, 144.600],
  ["M9", 926.280, 150.600],
  ["M9", 934.280, 138.600],
  ["M9", 934.280, 144.600],
  ["M9", 934.280, 150.600],
  ["M9", 942.280, 138.600],
  ["M9", 942.280, 144.600],
  ["M9", 942.280, 150.600],
  ["M9", 974.280, 138.600],
  ["M9", 974.280, 144.600],
  ["M9", 974.280, 150.600],
  ["M9", 982.280, 138.600],
  ["M9", 982.280, 144.600],
  ["M9", 982.280, 150.600],
  ["M9", 990.280, 138.600],
  ["M9", 990.280, 144.600],
  ["M9", 990.280, 150.600],
]
VSS = [
  ["M9", 42.280, 27.600],
  ["M9", 42.280, 33.600],
  ["M9", 42.280, 39.600],
  ["M9", 50.280, 27.600],
  ["M9", 50.280, 33.600],
  ["M9", 50.280, 39.600],
  ["M9", 58.280, 27.600],
  ["M9", 58.280, 33.600],
  ["M9", 58.280, 39.600],
  ["M9", 90.280, 27.600],
  ["M9", 90.280, 33.600],
  ["M9", 90.280, 39.600],
  ["M9", 98.280, 27.600],
  ["M9", 98.280, 33.600],
  ["M9", 98.280, 39.600],
  ["M9", 106.280, 27.600],
  ["M9", 106.280, 33.600],
  ["M9", 106.280, 39.600],
  ["M9", 138.280, 27.600],
  ["M9", 138.280, 33.600],
  ["M9", 138.280, 39.600],
  ["M9", 146.280, 27.600],
  ["M9", 146.280, 33.600],
  ["M9", 146.280, 39.600],
  ["M9", 154.280, 27.600],
  ["M9", 154.280, 33.600],
  ["M9", 154.280, 39.600],
  ["M9", 186.280, 27.600],
  ["M9", 186.280, 33.600],
  ["M9", 186.280, 39.600],
  ["M9", 194.280, 27.600],
  ["M9", 194.280, 33.600],
  ["M9", 194.280, 39.600],
  ["M9", 202.280, 27.600],
  ["M9", 202.280, 33.600],
  ["M9", 202.280, 39.600],
  ["M9", 234.280, 27.600],
  ["M9", 234.280, 33.600],
  ["M9", 234.280, 39.600],
  ["M9", 242.280, 27.600],
  ["M9", 242.280, 33.600],
  ["M9", 242.280, 39.600],
  ["M9", 250.280, 27.600],
  ["M9", 250.280, 33.600],
  ["M9", 250.280, 39.600],
  ["M9", 282.280, 27.600],
  ["M9", 282.280, 33.600],
  ["M9", 282.280, 39.600],
  ["M9", 290.280, 27.600],
  ["M9", 290.280, 33.600],
  ["M9", 290.280, 39.600],
  ["M9", 298.280, 27.600],
  ["M9", 298.280, 33.600],
  ["M9", 298.280, 39.600],
  ["M9", 330.280, 27.600],
  ["M9", 330.280, 33.600],
  ["M9", 330.280, 39.600],
  ["M9", 338.280, 27.600],
  ["M9", 338.280, 33.600],
  ["M9", 338.280, 39.600],
  ["M9", 346.280, 27.600],
  ["M9", 346.280, 33.600],
  ["M9", 346.280, 39.600],
  ["M9", 378.280, 27.600],
  ["M9", 378.280, 33.600],
  ["M9", 378.280, 39.600],
  ["M9", 386.280, 27.600],
  ["M9", 386.280, 33.600],
  ["M9", 386.280, 39.600],
  ["M9", 394.280, 27.600],
  ["M9", 394.280, 33.600],
  ["M9", 394.280, 39.600],
  ["M9", 426.280, 27.600],
  ["M9", 426.280, 33.600],
  ["M9", 426.280, 39.600],
  ["M9", 434.280, 27.600],
  ["M9", 434.280, 33.600],
  ["M9", 434.280, 39.600],
  ["M9", 442.280, 27.600],
  ["M9", 442.280, 33.600],
  ["M9", 442.280, 39.600],
  ["M9", 474.280, 27.600],
  ["M9", 474.280, 33.600],
  ["M9", 474.280, 39.600],
  ["M9", 482.280, 27.600],
  ["M9", 482.280, 33.600],
  ["M9", 482.280, 39.600],
  ["M9", 490.280, 27.600],
  ["M9", 490.280, 33.600],
  ["M9", 490.280, 39.600],
  ["M9", 522.280, 27.600],
  ["M9", 522.280, 33.600],
  ["M9", 522.280, 39.600],
  ["M9", 530.280, 27.600],
  ["M9", 530.280, 33.600],
  ["M9", 530.280, 39.600],
  ["M9", 538.280, 27.600],
  ["M9", 538.280, 33.600],
  ["M9", 538.280, 39.600],
  ["M9", 570.280, 27.600],
  ["M9", 570.280, 33.600],
  ["M9", 570.280, 39.600],
  ["M9", 578.280, 27.600],
  ["M9", 578.280, 33.600],
  ["M9", 578.280, 39.600],
  ["M9", 586.280, 27.600],
  ["M9", 586.280, 33.600],
  ["M9", 586.280, 39.600],
  ["M9", 618.280, 27.600],
  ["M9", 618.280, 33.600],
  ["M9", 618.280, 39.600],
  ["M9", 626.280, 27.600],
  ["M9", 626.280, 33.600],
  ["M9", 626.280, 39.600],
  ["M9", 634.280, 27.600],
  ["M9", 634.280, 33.600],
  ["M9", 634.280, 39.600],
  ["M9", 666.280, 27.600],
  ["M9", 666.280, 33.600],
  ["M9", 666.280, 39.600],
  ["M9", 674.280, 27.600],
  ["M9", 674.280, 33.600],
  ["M9", 674.280, 39.600],
  ["M9", 682.280, 27.600],
  ["M9", 682.280, 33.600],
  ["M9", 682.280, 39.600],
  ["M9", 714.280, 27.600],
  ["M9", 714.280, 33.600],
  ["M9", 714.280, 39.600],
  ["M9", 722.280, 27.600],
  ["M9", 722.280, 33.600],
  ["M9", 722.280, 39.600],
  ["M9", 730.280, 27.600],
  ["M9", 730.280, 33.600],
  ["M9", 730.280, 39.600],
  ["M9", 762.280, 27.600],
  ["M9", 762.280, 33.600],
  ["M9", 762.280, 39.600],
  ["M9", 770.280, 27.600],
  ["M9", 770.280, 33.600],
  ["M9", 770.280, 39.600],
  ["M9", 778.280, 27.600],
  ["M9", 778.280, 33.600],
  ["M9", 778.280, 39.600],
  ["M9", 810.280, 27.600],
  ["M9", 810.280, 33.600],
  ["M9", 810.280, 39.600],
  ["M9", 818.280, 27.600],
  ["M9", 818.280, 33.600],
  ["M9", 818.280, 39.600],
  ["M9", 826.280, 27.600],
  ["M9", 826.280, 33.600],
  ["M9", 826.280, 39.600],
  ["M9", 858.280, 27.600],
  ["M9", 858.280, 33.600],
  ["M9", 858.280, 39.600],
  ["M9", 866.280, 27.600],
  ["M9", 866.280, 33.600],
  ["M9", 866.280, 39.600],
  ["M9", 874.280, 27.600],
  ["M9", 874.280, 33.600],
  ["M9", 874.280, 39.600],
  ["M9", 906.280, 27.600],
  ["M9", 906.280, 33.600],
  ["M9", 906.280, 39.600],
  ["M9", 914.280, 27.600],
  ["M9", 914.280, 33.600],
  ["M9", 914.280, 39.600],
  ["M9", 922.280, 27.600],
  ["M9", 922.280, 33.600],
  ["M9", 922.280, 39.600],
  ["M9", 954.280, 27.600],
  ["M9", 954.280, 33.600],
  ["M9", 954.280, 39.600],
  ["M9", 962.280, 27.600],
  ["M9", 962.280, 33.600],
  ["M9", 962.280, 39.600],
  ["M9", 970.280, 27.600],
  ["M9", 970.280, 33.600],
  ["M9", 970.280, 39.600],
  ["M9", 42.280, 72.000],
  ["M9", 42.280, 78.000],
  ["M9", 42.280, 84.000],
  ["M9", 50.280, 72.000],
  ["M9", 50.280, 78.000],
  ["M9", 50.280, 84.000],
  ["M9", 58.280, 72.000],
  ["M9", 58.280, 78.000],
  ["M9", 58.280, 84.000],
  ["M9", 90.280, 72.000],
  ["M9", 90.280, 78.000],
  ["M9", 90.280, 84.000],
  ["M9", 98.280, 72.000],
  ["M9", 98.280, 78.000],
  ["M9", 98.280, 84.000],
  ["M9", 106.280, 72.000],
  ["M9", 106.280, 78.000],
  ["M9", 106.280, 84.000],
  ["M9", 138.280, 72.000],
  ["M9", 138.280, 78.000],
  ["M9", 138.280, 84.000],
  ["M9", 146.280, 72.000],
  ["M9", 146.280, 78.000],
  ["M9", 146.280, 84.000],
  ["M9", 154.280, 72.000],
  ["M9", 154.280, 78.000],
  ["M9", 154.280, 84.000],
  ["M9", 186.280, 72.000],
  ["M9", 186.280, 78.000],
  ["M9", 186.280, 84.000],
  ["M9", 194.280, 72.000],
  ["M9", 194.280, 78.000],
  ["M9", 194.280, 84.000],
  ["M9", 202.280, 72.000],
  ["M9", 202.280, 78.000],
  ["M9", 202.280, 84.000],
  ["M9", 234.280, 72.000],
  ["M9", 234.280, 78.000],
  ["M9", 234.280, 84.000],
  ["M9", 242.280, 72.000],
  ["M9", 242.280, 78.000],
  ["M9", 242.280, 84.000],
  ["M9", 250.280, 72.000],
  ["M9", 250.280, 78.000],
  ["M9", 250.280, 84.000],
  ["M9", 282.280, 72.000],
  ["M9", 282.280, 78.000],
  ["M9", 282.280, 84.000],
  ["M9", 290.280, 72.000],
  ["M9", 290.280, 78.000],
  ["M9", 290.280, 84.000],
  ["M9", 298.280, 72.000],
  ["M9", 298.280, 78.000],
  ["M9", 298.280, 84.000],
  ["M9", 330.280, 72.000],
  ["M9", 330.280, 78.000],
  ["M9", 330.280, 84.000],
  ["M9", 338.280, 72.000],
  ["M9", 338.280, 78.000],
  ["M9", 338.280, 84.000],
  ["M9", 346.280, 72.000],
  ["M9", 346.280, 78.000],
  ["M9", 346.280, 84.000],
  ["M9", 378.280, 72.000],
  ["M9", 378.280, 78.000],
  ["M9", 378.280, 84.000],
  ["M9", 386.280, 72.000],
  ["M9", 386.280, 78.000],
  ["M9", 386.280, 84.000],
  ["M9", 394.280, 72.000],
  ["M9", 394.280, 78.000],
  ["M9", 394.280, 84.000],
  ["M9", 426.280, 72.000],
  ["M9", 426.280, 78.000],
  ["M9", 426.280, 84.000],
  ["M9", 434.280, 72.000],
  ["M9", 434.280, 78.000],
  ["M9", 434.280, 84.000],
  ["M9", 442.280, 72.000],
  ["M9", 442.280, 78.000],
  ["M9", 442.280, 84.000],
  ["M9", 474.280, 72.000],
  ["M9", 474.280, 78.000],
  ["M9", 474.280, 84.000],
  ["M9", 482.280, 72.000],
  ["M9", 482.280, 78.000],
  ["M9", 482.280, 84.000],
  ["M9", 490.280, 72.000],
  ["M9", 490.280, 78.000],
  ["M9", 490.280, 84.000],
  ["M9", 522.280, 72.000],
  ["M9", 522.280, 78.000],
  ["M9", 522.280, 84.000],
  ["M9", 530.280, 72.000],
  ["M9", 530.280, 78.000],
  ["M9", 530.280, 84.000],
  ["M9", 538.280, 72.000],
  ["M9", 538.280, 78.000],
  ["M9", 538.280, 84.000],
  ["M9", 570.280, 72.000],
  ["M9", 570.280, 78.000],
  ["M9", 570.280, 84.000],
  ["M9", 578.280, 72.000],
  ["M9", 578.280, 78.000],
  ["M9", 578.280, 84.000],
  ["M9", 586.280, 72.000],
  ["M9", 586.280, 78.000],
  ["M9", 586.280, 84.000],
  ["M9", 618.280, 72.000],
  ["M9", 618.280, 78.000],
  ["M9", 618.280, 84.000],
  ["M9", 626.280, 72.000],
  ["M9", 626.280, 78.000],
  ["M9", 626.280, 84.000],
  ["M9", 634.280, 72.000],
  ["M9", 634.280, 78.000],
  ["M9", 634.280, 84.000],
  ["M9", 666.280, 72.000],
  ["M9", 666.280, 78.000],
  ["M9", 666.280, 84.000],
  ["M9", 674.280, 72.000],
  ["M9", 674.280, 78.000],
  ["M9", 674.280, 84.000],
  ["M9", 682.280, 72.000],
  ["M9", 682.280, 78.000],
  ["M9", 682.280, 84.000],
  ["M9", 714.280, 72.000],
  ["M9", 714.280, 78.000],
  ["M9", 714.280, 84.000],
  ["M9", 722.280, 72.000],
  ["M9", 722.280, 78.000],
  ["M9", 722.280, 84.000],
  ["M9", 730.280, 72.000],
  ["M9", 730.280, 78.000],
  ["M9", 730.280, 84.000],
  ["M9", 762.280, 72.000],
  ["M9", 762.280, 78.000],
  ["M9", 762.280, 84.000],
  ["M9", 770.280, 72.000],
  ["M9", 770.280, 78.000],
  ["M9", 770.280, 84.000],
  ["M9", 778.280, 72.000],
  ["M9", 778.280, 78.000],
  ["M9", 778.280, 84.000],
  ["M9", 810.280, 72.000],
  ["M9", 810.280, 78.000],
  ["M9", 810.280, 84.000],
  ["M9", 818.280, 72.000],
  ["M9", 818.280, 78.000],
  ["M9", 818.280, 84.000],
  ["M9", 826.280, 72.000],
  ["M9", 826.280, 78.000],
  ["M9", 826.280, 84.000],
  ["M9", 858.280, 72.000],
  ["M9", 858.280, 78.000],
  ["M9", 858.280, 84.000],
  ["M9", 866.280, 72.000],
  ["M9", 866.280, 78.000],
  ["M9", 866.280, 84.000],
  ["M9", 874.280, 72.000],
  ["M9", 874.280, 78.000],
  ["M9", 874.280, 84.000],
  ["M9", 906.280, 72.000],
  ["M9", 906.280, 78.000],
  ["M9", 906.280, 84.000],
  ["M9", 914.280, 72.000],
  ["M9", 914.280, 78.000],
  ["M9", 914.280, 84.000],
  ["M9", 922.280, 72.000],
  ["M9", 922.280, 78.000],
  ["M9", 922.280, 84.000],
  ["M9", 954.280, 72.000],
  ["M9", 954.280, 78.000],
  ["M9", 954.280, 84.000],
  ["M9", 962.280, 72.000],
  ["M9", 962.280, 78.000],
  ["M9", 962.280, 84.000],
  ["M9", 970.280, 72.000],
  ["M9", 970.280, 78.000],
  ["M9", 970.280, 84.000],
  ["M9", 42.280, 116.400],
  ["M9", 42.280, 122.400],
  ["M9", 42.280, 128.400],
  ["M9", 50.280, 116.400],
  ["M9", 50.280, 122.400],
  ["M9", 50.280, 128.400],
  ["M9", 58.280, 116.400],
  ["M9", 58.280, 122.400],
  ["M9", 58.280, 128.400],
  ["M9", 90.280, 116.400],
  ["M9", 90.280, 122.400],
  ["M9", 90.280, 128.400],
  ["M9", 98.280, 116.400],
  ["M9", 98.280, 122.400],
  ["M9", 98.280, 128.400],
  ["M9", 106.280, 116.400],
  ["M9", 106.280, 122.400],
  ["M9", 106.280, 128.400],
  ["M9", 138.280, 116.400],
  ["M9", 138.280, 122.400],
  ["M9", 138.280, 128.400],
  ["M9", 146.280, 116.400],
  ["M9", 146.280, 122.400],
  ["M9", 146.280, 128.400],
  ["M9", 154.280, 116.400],
  ["M9", 154.280, 122.400],
  ["M9", 154.280, 128.400],
  ["M9", 186.280, 116.400],
  ["M9", 186.280, 122.400],
  ["M9", 186.280, 128.400],
  ["M9", 194.280, 116.400],
  ["M9", 194.280, 122.400],
  ["M9", 194.280, 128.400],
  ["M9", 202.280, 116.400],
  ["M9", 202.280, 122.400],
  ["M9", 202.280, 128.400],
  ["M9", 234.280, 116.400],
  ["M9", 234.280, 122.400],
  ["M9", 234.280, 128.400],
  ["M9", 242.280, 116.400],
  ["M9", 242.280, 122.400],
  ["M9", 242.280, 128.400],
  ["M9", 250.280, 116.400],
  ["M9", 250.280, 122.400],
  ["M9", 250.280, 128.400],
  ["M9", 282.280, 116.400],
  ["M9", 282.280, 122.400],
  ["M9", 282.280, 128.400],
  ["M9", 290.280, 116.400],
  ["M9", 290.280, 122.400],
  ["M9", 290.280, 128.400],
  ["M9", 298.280, 116.400],
  ["M9", 298.280, 122.400],
  ["M9", 298.280, 128.400],
  ["M9", 330.280, 116.400],
  ["M9", 330.280, 122.400],
  ["M9", 330.280, 128.400],
  ["M9", 338.280, 116.400],
  ["M9", 338.280, 122.400],
  ["M9", 338.280, 128.400],
  ["M9", 346.280, 116.400],
  ["M9", 346.280, 122.400],
  ["M9", 346.280, 128.400],
  ["M9", 378.280, 116.400],
  ["M9", 378.280, 122.400],
  ["M9", 378.280, 128.400],
  ["M9", 386.280, 116.400],
  ["M9", 386.280, 122.400],
  ["M9", 386.280, 128.400],
  ["M9", 394.280, 116.400],
  ["M9", 394.280, 122.400],
  ["M9", 394.280, 128.400],
  ["M9", 426.280, 116.400],
  ["M9", 426.280, 122.400],
  ["M9", 426.280, 128.400],
  ["M9", 434.280, 116.400],
  ["M9", 434.280, 122.400],
  ["M9", 434.280, 128.400],
  ["M9", 442.280, 116.400],
  ["M9", 442.280, 122.400],
  ["M9", 442.280, 128.400],
  ["M9", 474.280, 116.400],
  ["M9", 474.280, 122.400],
  ["M9", 474.280, 128.400],
  ["M9", 482.280, 116.400],
  ["M9", 482.280, 122.400],
  ["M9", 482.280, 128.400],
  ["M9", 490.280, 116.400],
  ["M9", 490.280, 122.400],
  ["M9", 490.280, 128.400],
  ["M9", 522.280, 116.400],
  ["M9", 522.280, 122.400],
  ["M9", 522.280, 128.400],
  ["M9", 530.280, 116.400],
  ["M9", 530.280, 122.400],
  ["M9", 530.280, 128.400],
  ["M9", 538.280, 116.400],
  ["M9", 538.280, 122.400],
  ["M9", 538.280, 128.400],
  ["M9", 570.280, 116.400],
  ["M9", 570.280, 122.400],
  ["M9", 570.280, 128.400],
  ["M9", 578.280, 116.400],
  ["M9", 578.280, 122.400],
  ["M9", 578.280, 128.400],
  ["M9", 586.280, 116.400],
  ["M9", 586.280, 122.400],
  ["M9", 586.280, 128.400],
  ["M9", 618.280, 116.400],
  ["M9", 618.280, 122.400],
  ["M9", 618.280, 128.400],
  ["M9", 626.280, 116.400],
  ["M9", 626.280, 122.400],
  ["M9", 626.280, 128.400],
  ["M9", 634.280, 116.400],
  ["M9", 634.280, 122.400],
  ["M9", 634.280, 128.400],
  ["M9", 666.280, 116.400],
  ["M9", 666.280, 122.400],
  ["M9", 666.280, 128.400],
  ["M9", 674.280, 116.400],
  ["M9", 674.280, 122.400],
  ["M9", 674.280, 128.400],
  ["M9", 682.280, 116.400],
  ["M9", 682.280, 122.400],
  ["M9", 682.280, 128.400],
  ["M9", 714.280, 116.400],
  ["M9", 714.280, 122.400],
  ["M9", 714.280, 128.400],
  ["M9", 722.280, 116.400],
  ["M9", 722.280, 122.400],
  ["M9", 722.280, 128.400],
  ["M9", 730.280, 116.400],
  ["M9", 730.280, 122.400],
  ["M9", 730.280, 128.400],
  ["M9", 762.280, 116.400],
  ["M9", 762.280, 122.400],
  ["M9", 762.280, 128.400],
  ["M9", 770.280, 116.400],
  ["M9", 770.280, 122.400],
  ["M9", 770.280, 128.400],
  ["M9", 778.280, 116.400],
  ["M9", 778.280, 122.400],
  ["M9", 778.280, 128.400],
  ["M9", 810.280, 116.400],
  ["M9", 810.280, 122.400],
  ["M9", 810.280, 128.400],
  ["M9", 818.280, 116.400],
  ["M9", 818.280, 122.400],
  ["M9", 818.280, 128.400],
  ["M9", 826.280, 116.400],
  ["M9", 826.280, 122.400],
  ["M9", 826.280, 128.400],
  ["M9", 858.280, 116.400],
  ["M9", 858.280, 122.400],
  ["M9", 858.280, 128.400],
  ["M9", 866.280, 116.400],
  ["M9", 866.280, 122.400],
  ["M9", 866.280, 128.400],
  ["M9", 874.280, 116.400],
  ["M9", 874.280, 122.400],
  ["M9", 874.280, 128.400],
  ["M9", 906.280, 116.400],
  ["M9", 906.280, 122.400],
  ["M9", 906.280, 128.400],
  ["M9", 914.280, 116.400],
  ["M9", 914.280, 122.400],
  ["M9", 914.280, 128.400],
  ["M9", 922.280, 116.400],
  ["M9", 922.280, 122.400],
  ["M9", 922.280, 128.400],
  ["M9", 954.280, 116.400],
  ["M9", 954.280, 122.400],
  ["M9", 954.280, 128.400],
  ["M9", 962.280, 116.400],
  ["M9", 962.280, 122.400],
  ["M9", 962.280, 128.400],
  ["M9", 970.280, 116.400],
  ["M9", 970.280, 122.400],
  ["M9", 970.280, 128.400],
  ["M9", 42.280, 160.800],
  ["M9", 42.280, 166.800],
  ["M9", 42.280, 172.800],
  ["M9", 50.280, 160.800],
  ["M9", 50.280, 166.800],
  ["M9", 50.280, 172.800],
  ["M9", 58.280, 160.800],
  ["M9", 58.280, 166.800],
  ["M9", 58.280, 172.800],
  ["M9", 90.280, 160.800],
  ["M9", 90.280, 166.800],
  ["M9", 90.280, 172.800],
  ["M9", 98.280, 160.800],
  ["M9", 98.280, 166.800],
  ["M9", 98.280, 172.800],
  ["M9", 106.280, 160.800],
  ["M9", 106.280, 166.800],
  ["M9", 106.280, 172.800],
  ["M9", 138.280, 160.800],
  ["M9", 138.280, 166.800],
  ["M9", 138.280, 172.800],
  ["M9", 146.280, 160.800],
  ["M9", 146.280, 166.800],
  ["M9", 146.280, 172.800],
  ["M9", 154.280, 160.800],
  ["M9", 154.280, 166.800],
  ["M9", 154.280, 172.800],
  ["M9", 186.280, 160.800],
  ["M9", 186.280, 166.800],
  ["M9", 186.280, 172.800],
  ["M9", 194.280, 160.800],
  ["M9", 194.280, 166.800],
  ["M9", 194.280, 172.800],
  ["M9", 202.280, 160.800],
  ["M9", 202.280, 166.800],
  ["M9", 202.280, 172.800],
  ["M9", 234.280, 160.800],
  ["M9", 234.280, 166.800],
  ["M9", 234.280, 172.800],
  ["M9", 242.280, 160.800],
  ["M9", 242.280, 166.800],
  ["M9", 242.280, 172.800],
  ["M9", 250.280, 160.800],
  ["M9", 250.280, 166.800],
  ["M9", 250.280, 172.800],
  ["M9", 282.280, 160.800],
  ["M9", 282.280, 166.800],
  ["M9", 282.280, 172.800],
  ["M9", 290.280, 160.800],
  ["M9", 290.280, 166.800],
  ["M9", 290.280, 172.800],
  ["M9", 298.280, 160.800],
  ["M9", 298.280, 166.800],
  ["M9", 298.280, 172.800],
  ["M9", 330.280, 160.800],
  ["M9", 330.280, 166.800],
  ["M9", 330.280, 172.800],
  ["M9", 338.280, 160.800],
  ["M9", 338.280, 166.800],
  ["M9", 338.280, 172.800],
  ["M9", 346.280, 160.800],
  ["M9", 346.280, 166.800],
  ["M9", 346.280, 172.800],
  ["M9", 378.280, 160.800],
  ["M9", 378.280, 166.800],
  ["M9", 378.280, 172.800],
  ["M9", 386.280, 160.800],
  ["M9", 386.280, 166.800],
  ["M9", 386.280, 172.800],
  ["M9", 394.280, 160.800],
  ["M9", 394.280, 166.800],
  ["M9", 394.280, 172.800],
  ["M9", 426.280, 160.800],
  ["M9", 426.280, 166.800],
  ["M9", 426.280, 172.800],
  ["M9", 434.280, 160.800],
  ["M9", 434.280, 166.800],
  ["M9", 434.280, 172.800],
  ["M9", 442.280, 160.800],
  ["M9", 442.280, 166.800],
  ["M9", 442.280, 172.800],
  ["M9", 474.280, 160.800],
  ["M9", 474.280, 166.800],
  ["M9", 474.280, 172.800],
  ["M9", 482.280, 160.800],
  ["M9", 482.280, 166.800],
  ["M9", 482.280, 172.800],
  ["M9", 490.280, 160.800],
  ["M9", 490.280, 166.800],
  ["M9", 490.280, 172.800],
  ["M9", 522.280, 160.800],
  ["M9", 522.280, 166.800],
  ["M9", 522.280, 172.800],
  ["M9", 530.280, 160.800],
  ["M9", 530.280, 166.800],
  ["M9", 530.280, 172.800],
  ["M9", 538.280, 160.800],
  ["M9", 538.280, 166.800],
  ["M9", 538.280, 172.800],
  ["M9", 570.280, 160.800],
  ["M9", 570.280, 166.800],
  ["M9", 570.280, 172.800],
  ["M9", 578.280, 160.800],
  ["M9", 578.280, 166.800],
  ["M9", 578.280, 172.800],
  ["M9", 586.280, 160.800],
  ["M9", 586.280, 166.800],
  ["M9", 586.280, 172.800],
  ["M9", 618.280, 160.800],
  ["M9", 618.280, 166.800],
  ["M9", 618.280, 172.800],
  ["M9", 626.280, 160.800],
  ["M9", 626.280, 166.800],
  ["M9", 626.280, 172.800],
  ["M9", 634.280, 160.800],
  ["M9", 634.280, 166.800],
  ["M9", 634.280, 172.800],
  ["M9", 666.280, 160.800],
  ["M9", 666.280, 166.800],
  ["M9", 666.280, 172.800],
  ["M9", 674.280, 160.800],
  ["M9", 674.280, 166.800],
  ["M9", 674.280, 172.800],
  ["M9", 682.280, 160.800],
  ["M9", 682.280, 166.800],
  ["M9", 682.280, 172.800],
  ["M9", 714.280, 160.800],
  ["M9", 714.280, 166.800],
  ["M9", 714.280, 172.800],
  ["M9", 722.280, 160.800],
  ["M9", 722.280, 166.800],
  ["M9", 722.280, 172.800],
  ["M9", 730.280, 160.800],
  ["M9", 730.280, 166.800],
  ["M9", 730.280, 172.800],
  ["M9", 762.280, 160.800],
  ["M9", 762.280, 166.800],
  ["M9", 762.280, 172.800],
  ["M9", 770.280, 160.800],
  ["M9", 770.280, 166.800],
  ["M9", 770.280, 172.800],
  ["M9", 778.280, 160.800],
  ["M9", 778.280, 166.800],
  ["M9", 778.280, 172.800],
  ["M9", 810.280, 160.800],
  ["M9", 810.280, 166.800],
  ["M9", 810.280, 172.800],
  ["M9", 818.280, 160.800],
  ["M9", 818.280, 166.800],
  ["M9", 818.280, 172.800],
  ["M9", 826.280, 160.800],
  ["M9", 826.280, 166.800],
  ["M9", 826.280, 172.800],
  ["M9", 858.280, 160.800],
  ["M9", 858.280, 166.800],
  ["M9", 858.280, 172.800],
  ["M9", 866.280, 160.800],
  ["M9", 866.280, 166.800],
  ["M9", 866.280, 172.800],
  ["M9", 874.280, 160.800],
  ["M9", 874.280, 166.800],
  ["M9", 874.280, 172.800],
  ["M9", 906.280, 160.800],
  ["M9", 906.280, 166.800],
  ["M9", 906.280, 172.800],
  ["M9", 914.280, 160.800],
  ["M9", 914.280, 166.800],
  ["M9", 914.280, 172.800],
  ["M9", 922.280, 160.800],
  ["M9", 922.280, 166.800],
  ["M9", 922.280, 172.800],
  ["M9", 954.280, 160.800],
  ["M9", 954.280, 166.800],
  ["M9", 954.280, 172.800],
  ["M9", 962.280, 160.800],
  ["M9", 962.280, 166.800],
  ["M9", 962.280, 172.800],
  ["M9", 970.280, 160.800],
  ["M9", 970.280, 166.800],
  ["M9", 970.280, 172.800],
]
