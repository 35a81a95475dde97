# Written by flow/vxu_top/bumps.tcl (make top4-sources) from the straps of the top's floorplan.
[power]
sources.VDD = [
  ["M9", 23.080, 17.080],
  ["M9", 23.080, 11.080],
  ["M9", 23.080, 5.080],
  ["M9", 17.080, 17.080],
  ["M9", 17.080, 11.080],
  ["M9", 17.080, 5.080],
  ["M9", 11.080, 17.080],
  ["M9", 11.080, 11.080],
  ["M9", 11.080, 5.080],
  ["M9", 71.080, 65.080],
  ["M9", 71.080, 59.080],
  ["M9", 65.080, 65.080],
  ["M9", 65.080, 59.080],
  ["M9", 125.080, 17.080],
  ["M9", 125.080, 11.080],
  ["M9", 125.080, 5.080],
  ["M9", 119.080, 17.080],
  ["M9", 119.080, 11.080],
  ["M9", 119.080, 5.080],
  ["M9", 113.080, 17.080],
  ["M9", 113.080, 11.080],
  ["M9", 113.080, 5.080],
  ["M9", 173.080, 65.080],
  ["M9", 173.080, 59.080],
  ["M9", 167.080, 65.080],
  ["M9", 167.080, 59.080],
  ["M9", 161.080, 65.080],
  ["M9", 161.080, 59.080],
  ["M9", 221.080, 17.080],
  ["M9", 221.080, 11.080],
  ["M9", 221.080, 5.080],
  ["M9", 215.080, 17.080],
  ["M9", 215.080, 11.080],
  ["M9", 215.080, 5.080],
  ["M9", 275.080, 65.080],
  ["M9", 275.080, 59.080],
  ["M9", 269.080, 65.080],
  ["M9", 269.080, 59.080],
  ["M9", 263.080, 65.080],
  ["M9", 263.080, 59.080],
  ["M9", 323.080, 17.080],
  ["M9", 323.080, 11.080],
  ["M9", 323.080, 5.080],
  ["M9", 317.080, 17.080],
  ["M9", 317.080, 11.080],
  ["M9", 317.080, 5.080],
  ["M9", 311.080, 17.080],
  ["M9", 311.080, 11.080],
  ["M9", 311.080, 5.080],
  ["M9", 371.080, 65.080],
  ["M9", 371.080, 59.080],
  ["M9", 365.080, 65.080],
  ["M9", 365.080, 59.080],
  ["M9", 425.080, 17.080],
  ["M9", 425.080, 11.080],
  ["M9", 425.080, 5.080],
  ["M9", 419.080, 17.080],
  ["M9", 419.080, 11.080],
  ["M9", 419.080, 5.080],
  ["M9", 413.080, 17.080],
  ["M9", 413.080, 11.080],
  ["M9", 413.080, 5.080],
  ["M9", 473.080, 65.080],
  ["M9", 473.080, 59.080],
  ["M9", 467.080, 65.080],
  ["M9", 467.080, 59.080],
  ["M9", 461.080, 65.080],
  ["M9", 461.080, 59.080],
]
sources.VSS = [
  ["M9", 20.080, 68.080],
  ["M9", 20.080, 62.080],
  ["M9", 20.080, 56.080],
  ["M9", 14.080, 68.080],
  ["M9", 14.080, 62.080],
  ["M9", 14.080, 56.080],
  ["M9", 74.080, 20.080],
  ["M9", 74.080, 14.080],
  ["M9", 74.080, 8.080],
  ["M9", 68.080, 20.080],
  ["M9", 68.080, 14.080],
  ["M9", 68.080, 8.080],
  ["M9", 62.080, 20.080],
  ["M9", 62.080, 14.080],
  ["M9", 62.080, 8.080],
  ["M9", 122.080, 68.080],
  ["M9", 122.080, 62.080],
  ["M9", 122.080, 56.080],
  ["M9", 116.080, 68.080],
  ["M9", 116.080, 62.080],
  ["M9", 116.080, 56.080],
  ["M9", 110.080, 68.080],
  ["M9", 110.080, 62.080],
  ["M9", 110.080, 56.080],
  ["M9", 170.080, 20.080],
  ["M9", 170.080, 14.080],
  ["M9", 170.080, 8.080],
  ["M9", 164.080, 20.080],
  ["M9", 164.080, 14.080],
  ["M9", 164.080, 8.080],
  ["M9", 224.080, 68.080],
  ["M9", 224.080, 62.080],
  ["M9", 224.080, 56.080],
  ["M9", 218.080, 68.080],
  ["M9", 218.080, 62.080],
  ["M9", 218.080, 56.080],
  ["M9", 212.080, 68.080],
  ["M9", 212.080, 62.080],
  ["M9", 212.080, 56.080],
  ["M9", 272.080, 20.080],
  ["M9", 272.080, 14.080],
  ["M9", 272.080, 8.080],
  ["M9", 266.080, 20.080],
  ["M9", 266.080, 14.080],
  ["M9", 266.080, 8.080],
  ["M9", 260.080, 20.080],
  ["M9", 260.080, 14.080],
  ["M9", 260.080, 8.080],
  ["M9", 320.080, 68.080],
  ["M9", 320.080, 62.080],
  ["M9", 320.080, 56.080],
  ["M9", 314.080, 68.080],
  ["M9", 314.080, 62.080],
  ["M9", 314.080, 56.080],
  ["M9", 374.080, 20.080],
  ["M9", 374.080, 14.080],
  ["M9", 374.080, 8.080],
  ["M9", 368.080, 20.080],
  ["M9", 368.080, 14.080],
  ["M9", 368.080, 8.080],
  ["M9", 362.080, 20.080],
  ["M9", 362.080, 14.080],
  ["M9", 362.080, 8.080],
  ["M9", 422.080, 68.080],
  ["M9", 422.080, 62.080],
  ["M9", 422.080, 56.080],
  ["M9", 416.080, 68.080],
  ["M9", 416.080, 62.080],
  ["M9", 416.080, 56.080],
  ["M9", 410.080, 68.080],
  ["M9", 410.080, 62.080],
  ["M9", 410.080, 56.080],
  ["M9", 470.080, 20.080],
  ["M9", 470.080, 14.080],
  ["M9", 470.080, 8.080],
  ["M9", 464.080, 20.080],
  ["M9", 464.080, 14.080],
  ["M9", 464.080, 8.080],
]
