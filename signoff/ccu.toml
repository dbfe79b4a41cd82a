# Leuser-CCU top sign-off
include = "signoff/ccu.limits.toml"
design = "designs/ccu.json"
patience = 4

# Slice views and top build, which -D can point elsewhere
[vars]
slice_views = "build/ccu_slice/views"
slice_gds = "build/ccu_slice/6_final.gds"
top_build = "build/ccu"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

# Bump feed points on the M9 straps under each pad (three along each strap,
# at the pad centre and 1 um inside its edges), as flow/ccu/bumps.tcl
# writes them to build/ccu/bump_sources.toml. That stage fails when these
# lines differ from its own. Power and IR are taken over the workload's peak
# window, which the bench prints.
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [["M9", 16.470, 245.720], ["M9", 16.470, 252.720], ["M9", 16.470, 259.720], ["M9", 70.470, 245.720], ["M9", 70.470, 252.720], ["M9", 70.470, 259.720], ["M9", 124.470, 245.720], ["M9", 124.470, 252.720], ["M9", 124.470, 259.720], ["M9", 113.670, 245.720], ["M9", 113.670, 252.720], ["M9", 113.670, 259.720], ["M9", 167.670, 245.720], ["M9", 167.670, 252.720], ["M9", 167.670, 259.720], ["M9", 221.670, 245.720], ["M9", 221.670, 252.720], ["M9", 221.670, 259.720], ["M9", 275.670, 245.720], ["M9", 275.670, 252.720], ["M9", 275.670, 259.720], ["M9", 264.870, 245.720], ["M9", 264.870, 252.720], ["M9", 264.870, 259.720], ["M9", 318.870, 245.720], ["M9", 318.870, 252.720], ["M9", 318.870, 259.720], ["M9", 372.870, 245.720], ["M9", 372.870, 252.720], ["M9", 372.870, 259.720], ["M9", 426.870, 245.720], ["M9", 426.870, 252.720], ["M9", 426.870, 259.720], ["M9", 416.070, 245.720], ["M9", 416.070, 252.720], ["M9", 416.070, 259.720], ["M9", 470.070, 245.720], ["M9", 470.070, 252.720], ["M9", 470.070, 259.720], ["M9", 524.070, 245.720], ["M9", 524.070, 252.720], ["M9", 524.070, 259.720], ["M9", 513.270, 245.720], ["M9", 513.270, 252.720], ["M9", 513.270, 259.720], ["M9", 567.270, 245.720], ["M9", 567.270, 252.720], ["M9", 567.270, 259.720], ["M9", 621.270, 245.720], ["M9", 621.270, 252.720], ["M9", 621.270, 259.720]]
sources.VDD_ARR = [["M9", 21.870, 45.720], ["M9", 21.870, 52.720], ["M9", 21.870, 59.720], ["M9", 21.870, 145.720], ["M9", 21.870, 152.720], ["M9", 21.870, 159.720], ["M9", 21.870, 345.720], ["M9", 21.870, 352.720], ["M9", 21.870, 359.720], ["M9", 21.870, 445.720], ["M9", 21.870, 452.720], ["M9", 21.870, 459.720], ["M9", 75.870, 95.720], ["M9", 75.870, 102.720], ["M9", 75.870, 109.720], ["M9", 65.070, 95.720], ["M9", 65.070, 102.720], ["M9", 65.070, 109.720], ["M9", 75.870, 195.720], ["M9", 75.870, 202.720], ["M9", 75.870, 209.720], ["M9", 65.070, 195.720], ["M9", 65.070, 202.720], ["M9", 65.070, 209.720], ["M9", 75.870, 295.720], ["M9", 75.870, 302.720], ["M9", 75.870, 309.720], ["M9", 65.070, 295.720], ["M9", 65.070, 302.720], ["M9", 65.070, 309.720], ["M9", 75.870, 395.720], ["M9", 75.870, 402.720], ["M9", 75.870, 409.720], ["M9", 65.070, 395.720], ["M9", 65.070, 402.720], ["M9", 65.070, 409.720], ["M9", 119.070, 45.720], ["M9", 119.070, 52.720], ["M9", 119.070, 59.720], ["M9", 119.070, 145.720], ["M9", 119.070, 152.720], ["M9", 119.070, 159.720], ["M9", 119.070, 345.720], ["M9", 119.070, 352.720], ["M9", 119.070, 359.720], ["M9", 119.070, 445.720], ["M9", 119.070, 452.720], ["M9", 119.070, 459.720], ["M9", 173.070, 95.720], ["M9", 173.070, 102.720], ["M9", 173.070, 109.720], ["M9", 173.070, 195.720], ["M9", 173.070, 202.720], ["M9", 173.070, 209.720], ["M9", 173.070, 295.720], ["M9", 173.070, 302.720], ["M9", 173.070, 309.720], ["M9", 173.070, 395.720], ["M9", 173.070, 402.720], ["M9", 173.070, 409.720], ["M9", 270.270, 95.720], ["M9", 270.270, 102.720], ["M9", 270.270, 109.720], ["M9", 270.270, 195.720], ["M9", 270.270, 202.720], ["M9", 270.270, 209.720], ["M9", 270.270, 295.720], ["M9", 270.270, 302.720], ["M9", 270.270, 309.720], ["M9", 270.270, 395.720], ["M9", 270.270, 402.720], ["M9", 270.270, 409.720], ["M9", 324.270, 45.720], ["M9", 324.270, 52.720], ["M9", 324.270, 59.720], ["M9", 313.470, 45.720], ["M9", 313.470, 52.720], ["M9", 313.470, 59.720], ["M9", 324.270, 145.720], ["M9", 324.270, 152.720], ["M9", 324.270, 159.720], ["M9", 313.470, 145.720], ["M9", 313.470, 152.720], ["M9", 313.470, 159.720], ["M9", 324.270, 345.720], ["M9", 324.270, 352.720], ["M9", 324.270, 359.720], ["M9", 313.470, 345.720], ["M9", 313.470, 352.720], ["M9", 313.470, 359.720], ["M9", 324.270, 445.720], ["M9", 324.270, 452.720], ["M9", 324.270, 459.720], ["M9", 313.470, 445.720], ["M9", 313.470, 452.720], ["M9", 313.470, 459.720], ["M9", 367.470, 95.720], ["M9", 367.470, 102.720], ["M9", 367.470, 109.720], ["M9", 367.470, 195.720], ["M9", 367.470, 202.720], ["M9", 367.470, 209.720], ["M9", 367.470, 295.720], ["M9", 367.470, 302.720], ["M9", 367.470, 309.720], ["M9", 367.470, 395.720], ["M9", 367.470, 402.720], ["M9", 367.470, 409.720], ["M9", 475.470, 95.720], ["M9", 475.470, 102.720], ["M9", 475.470, 109.720], ["M9", 464.670, 95.720], ["M9", 464.670, 102.720], ["M9", 464.670, 109.720], ["M9", 475.470, 195.720], ["M9", 475.470, 202.720], ["M9", 475.470, 209.720], ["M9", 464.670, 195.720], ["M9", 464.670, 202.720], ["M9", 464.670, 209.720], ["M9", 475.470, 295.720], ["M9", 475.470, 302.720], ["M9", 475.470, 309.720], ["M9", 464.670, 295.720], ["M9", 464.670, 302.720], ["M9", 464.670, 309.720], ["M9", 475.470, 395.720], ["M9", 475.470, 402.720], ["M9", 475.470, 409.720], ["M9", 464.670, 395.720], ["M9", 464.670, 402.720], ["M9", 464.670, 409.720], ["M9", 518.670, 45.720], ["M9", 518.670, 52.720], ["M9", 518.670, 59.720], ["M9", 518.670, 145.720], ["M9", 518.670, 152.720], ["M9", 518.670, 159.720], ["M9", 518.670, 345.720], ["M9", 518.670, 352.720], ["M9", 518.670, 359.720], ["M9", 518.670, 445.720], ["M9", 518.670, 452.720], ["M9", 518.670, 459.720], ["M9", 572.670, 95.720], ["M9", 572.670, 102.720], ["M9", 572.670, 109.720], ["M9", 572.670, 195.720], ["M9", 572.670, 202.720], ["M9", 572.670, 209.720], ["M9", 572.670, 295.720], ["M9", 572.670, 302.720], ["M9", 572.670, 309.720], ["M9", 572.670, 395.720], ["M9", 572.670, 402.720], ["M9", 572.670, 409.720], ["M9", 626.670, 45.720], ["M9", 626.670, 52.720], ["M9", 626.670, 59.720], ["M9", 615.870, 45.720], ["M9", 615.870, 52.720], ["M9", 615.870, 59.720], ["M9", 626.670, 145.720], ["M9", 626.670, 152.720], ["M9", 626.670, 159.720], ["M9", 615.870, 145.720], ["M9", 615.870, 152.720], ["M9", 615.870, 159.720], ["M9", 626.670, 345.720], ["M9", 626.670, 352.720], ["M9", 626.670, 359.720], ["M9", 615.870, 345.720], ["M9", 615.870, 352.720], ["M9", 615.870, 359.720], ["M9", 626.670, 445.720], ["M9", 626.670, 452.720], ["M9", 626.670, 459.720], ["M9", 615.870, 445.720], ["M9", 615.870, 452.720], ["M9", 615.870, 459.720]]
sources.VSS = [["M9", 24.570, 95.720], ["M9", 24.570, 102.720], ["M9", 24.570, 109.720], ["M9", 19.170, 95.720], ["M9", 19.170, 102.720], ["M9", 19.170, 109.720], ["M9", 13.770, 95.720], ["M9", 13.770, 102.720], ["M9", 13.770, 109.720], ["M9", 24.570, 195.720], ["M9", 24.570, 202.720], ["M9", 24.570, 209.720], ["M9", 19.170, 195.720], ["M9", 19.170, 202.720], ["M9", 19.170, 209.720], ["M9", 13.770, 195.720], ["M9", 13.770, 202.720], ["M9", 13.770, 209.720], ["M9", 24.570, 295.720], ["M9", 24.570, 302.720], ["M9", 24.570, 309.720], ["M9", 19.170, 295.720], ["M9", 19.170, 302.720], ["M9", 19.170, 309.720], ["M9", 13.770, 295.720], ["M9", 13.770, 302.720], ["M9", 13.770, 309.720], ["M9", 24.570, 395.720], ["M9", 24.570, 402.720], ["M9", 24.570, 409.720], ["M9", 19.170, 395.720], ["M9", 19.170, 402.720], ["M9", 19.170, 409.720], ["M9", 13.770, 395.720], ["M9", 13.770, 402.720], ["M9", 13.770, 409.720], ["M9", 73.170, 45.720], ["M9", 73.170, 52.720], ["M9", 73.170, 59.720], ["M9", 67.770, 45.720], ["M9", 67.770, 52.720], ["M9", 67.770, 59.720], ["M9", 73.170, 145.720], ["M9", 73.170, 152.720], ["M9", 73.170, 159.720], ["M9", 67.770, 145.720], ["M9", 67.770, 152.720], ["M9", 67.770, 159.720], ["M9", 73.170, 345.720], ["M9", 73.170, 352.720], ["M9", 73.170, 359.720], ["M9", 67.770, 345.720], ["M9", 67.770, 352.720], ["M9", 67.770, 359.720], ["M9", 73.170, 445.720], ["M9", 73.170, 452.720], ["M9", 73.170, 459.720], ["M9", 67.770, 445.720], ["M9", 67.770, 452.720], ["M9", 67.770, 459.720], ["M9", 121.770, 95.720], ["M9", 121.770, 102.720], ["M9", 121.770, 109.720], ["M9", 116.370, 95.720], ["M9", 116.370, 102.720], ["M9", 116.370, 109.720], ["M9", 121.770, 195.720], ["M9", 121.770, 202.720], ["M9", 121.770, 209.720], ["M9", 116.370, 195.720], ["M9", 116.370, 202.720], ["M9", 116.370, 209.720], ["M9", 121.770, 295.720], ["M9", 121.770, 302.720], ["M9", 121.770, 309.720], ["M9", 116.370, 295.720], ["M9", 116.370, 302.720], ["M9", 116.370, 309.720], ["M9", 121.770, 395.720], ["M9", 121.770, 402.720], ["M9", 121.770, 409.720], ["M9", 116.370, 395.720], ["M9", 116.370, 402.720], ["M9", 116.370, 409.720], ["M9", 175.770, 45.720], ["M9", 175.770, 52.720], ["M9", 175.770, 59.720], ["M9", 170.370, 45.720], ["M9", 170.370, 52.720], ["M9", 170.370, 59.720], ["M9", 164.970, 45.720], ["M9", 164.970, 52.720], ["M9", 164.970, 59.720], ["M9", 175.770, 145.720], ["M9", 175.770, 152.720], ["M9", 175.770, 159.720], ["M9", 170.370, 145.720], ["M9", 170.370, 152.720], ["M9", 170.370, 159.720], ["M9", 164.970, 145.720], ["M9", 164.970, 152.720], ["M9", 164.970, 159.720], ["M9", 175.770, 345.720], ["M9", 175.770, 352.720], ["M9", 175.770, 359.720], ["M9", 170.370, 345.720], ["M9", 170.370, 352.720], ["M9", 170.370, 359.720], ["M9", 164.970, 345.720], ["M9", 164.970, 352.720], ["M9", 164.970, 359.720], ["M9", 175.770, 445.720], ["M9", 175.770, 452.720], ["M9", 175.770, 459.720], ["M9", 170.370, 445.720], ["M9", 170.370, 452.720], ["M9", 170.370, 459.720], ["M9", 164.970, 445.720], ["M9", 164.970, 452.720], ["M9", 164.970, 459.720], ["M9", 224.370, 45.720], ["M9", 224.370, 52.720], ["M9", 224.370, 59.720], ["M9", 218.970, 45.720], ["M9", 218.970, 52.720], ["M9", 218.970, 59.720], ["M9", 213.570, 45.720], ["M9", 213.570, 52.720], ["M9", 213.570, 59.720], ["M9", 224.370, 95.720], ["M9", 224.370, 102.720], ["M9", 224.370, 109.720], ["M9", 218.970, 95.720], ["M9", 218.970, 102.720], ["M9", 218.970, 109.720], ["M9", 213.570, 95.720], ["M9", 213.570, 102.720], ["M9", 213.570, 109.720], ["M9", 224.370, 145.720], ["M9", 224.370, 152.720], ["M9", 224.370, 159.720], ["M9", 218.970, 145.720], ["M9", 218.970, 152.720], ["M9", 218.970, 159.720], ["M9", 213.570, 145.720], ["M9", 213.570, 152.720], ["M9", 213.570, 159.720], ["M9", 224.370, 195.720], ["M9", 224.370, 202.720], ["M9", 224.370, 209.720], ["M9", 218.970, 195.720], ["M9", 218.970, 202.720], ["M9", 218.970, 209.720], ["M9", 213.570, 195.720], ["M9", 213.570, 202.720], ["M9", 213.570, 209.720], ["M9", 224.370, 295.720], ["M9", 224.370, 302.720], ["M9", 224.370, 309.720], ["M9", 218.970, 295.720], ["M9", 218.970, 302.720], ["M9", 218.970, 309.720], ["M9", 213.570, 295.720], ["M9", 213.570, 302.720], ["M9", 213.570, 309.720], ["M9", 224.370, 345.720], ["M9", 224.370, 352.720], ["M9", 224.370, 359.720], ["M9", 218.970, 345.720], ["M9", 218.970, 352.720], ["M9", 218.970, 359.720], ["M9", 213.570, 345.720], ["M9", 213.570, 352.720], ["M9", 213.570, 359.720], ["M9", 224.370, 395.720], ["M9", 224.370, 402.720], ["M9", 224.370, 409.720], ["M9", 218.970, 395.720], ["M9", 218.970, 402.720], ["M9", 218.970, 409.720], ["M9", 213.570, 395.720], ["M9", 213.570, 402.720], ["M9", 213.570, 409.720], ["M9", 224.370, 445.720], ["M9", 224.370, 452.720], ["M9", 224.370, 459.720], ["M9", 218.970, 445.720], ["M9", 218.970, 452.720], ["M9", 218.970, 459.720], ["M9", 213.570, 445.720], ["M9", 213.570, 452.720], ["M9", 213.570, 459.720], ["M9", 272.970, 45.720], ["M9", 272.970, 52.720], ["M9", 272.970, 59.720], ["M9", 267.570, 45.720], ["M9", 267.570, 52.720], ["M9", 267.570, 59.720], ["M9", 272.970, 145.720], ["M9", 272.970, 152.720], ["M9", 272.970, 159.720], ["M9", 267.570, 145.720], ["M9", 267.570, 152.720], ["M9", 267.570, 159.720], ["M9", 272.970, 345.720], ["M9", 272.970, 352.720], ["M9", 272.970, 359.720], ["M9", 267.570, 345.720], ["M9", 267.570, 352.720], ["M9", 267.570, 359.720], ["M9", 272.970, 445.720], ["M9", 272.970, 452.720], ["M9", 272.970, 459.720], ["M9", 267.570, 445.720], ["M9", 267.570, 452.720], ["M9", 267.570, 459.720], ["M9", 321.570, 95.720], ["M9", 321.570, 102.720], ["M9", 321.570, 109.720], ["M9", 316.170, 95.720], ["M9", 316.170, 102.720], ["M9", 316.170, 109.720], ["M9", 321.570, 195.720], ["M9", 321.570, 202.720], ["M9", 321.570, 209.720], ["M9", 316.170, 195.720], ["M9", 316.170, 202.720], ["M9", 316.170, 209.720], ["M9", 321.570, 295.720], ["M9", 321.570, 302.720], ["M9", 321.570, 309.720], ["M9", 316.170, 295.720], ["M9", 316.170, 302.720], ["M9", 316.170, 309.720], ["M9", 321.570, 395.720], ["M9", 321.570, 402.720], ["M9", 321.570, 409.720], ["M9", 316.170, 395.720], ["M9", 316.170, 402.720], ["M9", 316.170, 409.720], ["M9", 375.570, 45.720], ["M9", 375.570, 52.720], ["M9", 375.570, 59.720], ["M9", 370.170, 45.720], ["M9", 370.170, 52.720], ["M9", 370.170, 59.720], ["M9", 364.770, 45.720], ["M9", 364.770, 52.720], ["M9", 364.770, 59.720], ["M9", 375.570, 145.720], ["M9", 375.570, 152.720], ["M9", 375.570, 159.720], ["M9", 370.170, 145.720], ["M9", 370.170, 152.720], ["M9", 370.170, 159.720], ["M9", 364.770, 145.720], ["M9", 364.770, 152.720], ["M9", 364.770, 159.720], ["M9", 375.570, 345.720], ["M9", 375.570, 352.720], ["M9", 375.570, 359.720], ["M9", 370.170, 345.720], ["M9", 370.170, 352.720], ["M9", 370.170, 359.720], ["M9", 364.770, 345.720], ["M9", 364.770, 352.720], ["M9", 364.770, 359.720], ["M9", 375.570, 445.720], ["M9", 375.570, 452.720], ["M9", 375.570, 459.720], ["M9", 370.170, 445.720], ["M9", 370.170, 452.720], ["M9", 370.170, 459.720], ["M9", 364.770, 445.720], ["M9", 364.770, 452.720], ["M9", 364.770, 459.720], ["M9", 424.170, 45.720], ["M9", 424.170, 52.720], ["M9", 424.170, 59.720], ["M9", 418.770, 45.720], ["M9", 418.770, 52.720], ["M9", 418.770, 59.720], ["M9", 413.370, 45.720], ["M9", 413.370, 52.720], ["M9", 413.370, 59.720], ["M9", 424.170, 95.720], ["M9", 424.170, 102.720], ["M9", 424.170, 109.720], ["M9", 418.770, 95.720], ["M9", 418.770, 102.720], ["M9", 418.770, 109.720], ["M9", 413.370, 95.720], ["M9", 413.370, 102.720], ["M9", 413.370, 109.720], ["M9", 424.170, 145.720], ["M9", 424.170, 152.720], ["M9", 424.170, 159.720], ["M9", 418.770, 145.720], ["M9", 418.770, 152.720], ["M9", 418.770, 159.720], ["M9", 413.370, 145.720], ["M9", 413.370, 152.720], ["M9", 413.370, 159.720], ["M9", 424.170, 195.720], ["M9", 424.170, 202.720], ["M9", 424.170, 209.720], ["M9", 418.770, 195.720], ["M9", 418.770, 202.720], ["M9", 418.770, 209.720], ["M9", 413.370, 195.720], ["M9", 413.370, 202.720], ["M9", 413.370, 209.720], ["M9", 424.170, 295.720], ["M9", 424.170, 302.720], ["M9", 424.170, 309.720], ["M9", 418.770, 295.720], ["M9", 418.770, 302.720], ["M9", 418.770, 309.720], ["M9", 413.370, 295.720], ["M9", 413.370, 302.720], ["M9", 413.370, 309.720], ["M9", 424.170, 345.720], ["M9", 424.170, 352.720], ["M9", 424.170, 359.720], ["M9", 418.770, 345.720], ["M9", 418.770, 352.720], ["M9", 418.770, 359.720], ["M9", 413.370, 345.720], ["M9", 413.370, 352.720], ["M9", 413.370, 359.720], ["M9", 424.170, 395.720], ["M9", 424.170, 402.720], ["M9", 424.170, 409.720], ["M9", 418.770, 395.720], ["M9", 418.770, 402.720], ["M9", 418.770, 409.720], ["M9", 413.370, 395.720], ["M9", 413.370, 402.720], ["M9", 413.370, 409.720], ["M9", 424.170, 445.720], ["M9", 424.170, 452.720], ["M9", 424.170, 459.720], ["M9", 418.770, 445.720], ["M9", 418.770, 452.720], ["M9", 418.770, 459.720], ["M9", 413.370, 445.720], ["M9", 413.370, 452.720], ["M9", 413.370, 459.720], ["M9", 472.770, 45.720], ["M9", 472.770, 52.720], ["M9", 472.770, 59.720], ["M9", 467.370, 45.720], ["M9", 467.370, 52.720], ["M9", 467.370, 59.720], ["M9", 472.770, 145.720], ["M9", 472.770, 152.720], ["M9", 472.770, 159.720], ["M9", 467.370, 145.720], ["M9", 467.370, 152.720], ["M9", 467.370, 159.720], ["M9", 472.770, 345.720], ["M9", 472.770, 352.720], ["M9", 472.770, 359.720], ["M9", 467.370, 345.720], ["M9", 467.370, 352.720], ["M9", 467.370, 359.720], ["M9", 472.770, 445.720], ["M9", 472.770, 452.720], ["M9", 472.770, 459.720], ["M9", 467.370, 445.720], ["M9", 467.370, 452.720], ["M9", 467.370, 459.720], ["M9", 526.770, 95.720], ["M9", 526.770, 102.720], ["M9", 526.770, 109.720], ["M9", 521.370, 95.720], ["M9", 521.370, 102.720], ["M9", 521.370, 109.720], ["M9", 515.970, 95.720], ["M9", 515.970, 102.720], ["M9", 515.970, 109.720], ["M9", 526.770, 195.720], ["M9", 526.770, 202.720], ["M9", 526.770, 209.720], ["M9", 521.370, 195.720], ["M9", 521.370, 202.720], ["M9", 521.370, 209.720], ["M9", 515.970, 195.720], ["M9", 515.970, 202.720], ["M9", 515.970, 209.720], ["M9", 526.770, 295.720], ["M9", 526.770, 302.720], ["M9", 526.770, 309.720], ["M9", 521.370, 295.720], ["M9", 521.370, 302.720], ["M9", 521.370, 309.720], ["M9", 515.970, 295.720], ["M9", 515.970, 302.720], ["M9", 515.970, 309.720], ["M9", 526.770, 395.720], ["M9", 526.770, 402.720], ["M9", 526.770, 409.720], ["M9", 521.370, 395.720], ["M9", 521.370, 402.720], ["M9", 521.370, 409.720], ["M9", 515.970, 395.720], ["M9", 515.970, 402.720], ["M9", 515.970, 409.720], ["M9", 575.370, 45.720], ["M9", 575.370, 52.720], ["M9", 575.370, 59.720], ["M9", 569.970, 45.720], ["M9", 569.970, 52.720], ["M9", 569.970, 59.720], ["M9", 564.570, 45.720], ["M9", 564.570, 52.720], ["M9", 564.570, 59.720], ["M9", 575.370, 145.720], ["M9", 575.370, 152.720], ["M9", 575.370, 159.720], ["M9", 569.970, 145.720], ["M9", 569.970, 152.720], ["M9", 569.970, 159.720], ["M9", 564.570, 145.720], ["M9", 564.570, 152.720], ["M9", 564.570, 159.720], ["M9", 575.370, 345.720], ["M9", 575.370, 352.720], ["M9", 575.370, 359.720], ["M9", 569.970, 345.720], ["M9", 569.970, 352.720], ["M9", 569.970, 359.720], ["M9", 564.570, 345.720], ["M9", 564.570, 352.720], ["M9", 564.570, 359.720], ["M9", 575.370, 445.720], ["M9", 575.370, 452.720], ["M9", 575.370, 459.720], ["M9", 569.970, 445.720], ["M9", 569.970, 452.720], ["M9", 569.970, 459.720], ["M9", 564.570, 445.720], ["M9", 564.570, 452.720], ["M9", 564.570, 459.720], ["M9", 623.970, 95.720], ["M9", 623.970, 102.720], ["M9", 623.970, 109.720], ["M9", 618.570, 95.720], ["M9", 618.570, 102.720], ["M9", 618.570, 109.720], ["M9", 613.170, 95.720], ["M9", 613.170, 102.720], ["M9", 613.170, 109.720], ["M9", 623.970, 195.720], ["M9", 623.970, 202.720], ["M9", 623.970, 209.720], ["M9", 618.570, 195.720], ["M9", 618.570, 202.720], ["M9", 618.570, 209.720], ["M9", 613.170, 195.720], ["M9", 613.170, 202.720], ["M9", 613.170, 209.720], ["M9", 623.970, 295.720], ["M9", 623.970, 302.720], ["M9", 623.970, 309.720], ["M9", 618.570, 295.720], ["M9", 618.570, 302.720], ["M9", 618.570, 309.720], ["M9", 613.170, 295.720], ["M9", 613.170, 302.720], ["M9", 613.170, 309.720], ["M9", 623.970, 395.720], ["M9", 623.970, 402.720], ["M9", 623.970, 409.720], ["M9", 618.570, 395.720], ["M9", 618.570, 402.720], ["M9", 618.570, 409.720], ["M9", 613.170, 395.720], ["M9", 613.170, 402.720], ["M9", 613.170, 409.720]]

# The longest load hit without a bank conflict over every bench run. The
# locked goal reads the workload run's figure alone.
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7

# Functional mode, array powered
[[mode]]
name = "func"
sdc = ["flow/ccu/func.sdc", "flow/ccu/func_mode.sdc"]

# Functional mode, array parked and isolated
[[mode]]
name = "func_arr_off"
sdc = ["flow/ccu/func_arr_off.sdc", "flow/ccu/func_mode.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "scan_shift"
sdc = ["flow/ccu/scan_shift.sdc"]

# Hardened slice, six copies
[[macro]]
name = "ccu_slice"
lef = "$slice_views/ccu_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/ccu_slice_SS.lib", typical = "$slice_views/ccu_slice_TT.lib", fast = "$slice_views/ccu_slice_FF.lib" }

# Macros with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Scan added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Slice reset pins
[[crossing]]
scheme = "other"
from = ["rst_n", "arr_rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func", "func_arr_off"]
reason = "rst_n & arr_rst_n reaches each slice's rst_n pin, which inside the macro drives only the slice's own ccu_reset_sync (u_reset_sync in rtl/slice/ccu_slice.v) and its test-mode bypass. With test_mode at 0 the slice asserts at once and releases after two clk edges, but the check cannot follow the pin into the macro."

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "arr_rst_n"]
modes = ["func", "func_arr_off"]
reason = "outside resets, released through a synchronizer in each domain"

# Isolation control
[[crossing]]
scheme = "synchroniser"
from = ["arr_iso"]
to = ["*.meta"]
reason = "the logic that uses arr_iso as a level samples it in clk through two-flop ccu_sync copies (u_array_status_sync, and g_iso_sync[k].u_sync beside each slice's crossbar ports)"

[[crossing]]
scheme = "other"
from = ["arr_iso"]
to = ["u_sync_xbar.*", "u_wake_fanout.*"]
modes = ["func", "func_arr_off"]
reason = "arr_iso drives the clamps directly, so the clamped crossbar and wake outputs of the slices switch with it. It rises only after cluster traffic has stopped with no request open (doc/spec.rst, Park and restore). The crossbar then holds no request or response and every slice valid and wake bit is 0, so the registers that the clamped data and readies reach are held by valids that stay 0. It falls while arr_rst_n still holds the crossbar and the wake fan-out in reset through u_array_reset_sync."

[[crossing]]
scheme = "other"
from = ["arr_iso"]
to = ["u_regs.stage_valid_q", "u_regs.stage_rdata_q"]
modes = ["func", "func_arr_off"]
reason = "each slice's clamped configuration reply is registered in stage_valid_q and stage_rdata_q beside its clamps, which can sample it while arr_iso rises. Nothing else in u_regs reads the reply. The state machine decides on reply_q, the open slice's stage_valid_q a cycle later, and ends the access two cycles after that with the captured data only if array_isolated from u_array_status_sync is still 0, which shows that arr_iso was 0 at reply_q's edge and so, since arr_iso rises once in a park and falls only while arr_rst_n holds the slices in reset, at the stage's edge before it. Otherwise the access ends with data 0 and reg_error, as for any access open when the array parks."

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.ack"]
reason = "four-phase handshake, request into clk through u_request_sync and ack into reg_clk through u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.captured_write", "u_regs.captured_addr", "u_regs.captured_wdata"]
reason = "the request fields load in the reg_clk cycle in which request rises and hold until the clk side has cleared ack. The clk side reads them only in the idle state while request_seen from u_request_sync is high."

[[crossing]]
scheme = "qualified"
from = ["u_regs.result_rdata", "u_regs.result_error"]
reason = "the result is written in clk no later than ack rises and holds until the next request. reg_rdata and reg_error load only in the reg_clk cycle in which ack_seen from u_ack_sync rises."

# Constant slice reply bits
[[crossing]]
scheme = "static"
from = ["u_slice*.cfg_rsp_rdata[13]", "u_slice*.cfg_rsp_rdata[14]", "u_slice*.cfg_rsp_rdata[15]", "u_slice*.cfg_rsp_rdata[17]", "u_slice*.cfg_rsp_rdata[19]", "u_slice*.cfg_rsp_rdata[20]", "u_slice*.cfg_rsp_rdata[21]", "u_slice*.cfg_rsp_rdata[24]", "u_slice*.cfg_rsp_rdata[25]", "u_slice*.cfg_rsp_rdata[28]", "u_slice*.cfg_rsp_rdata[29]", "u_slice*.cfg_rsp_rdata[30]", "u_slice*.cfg_rsp_rdata[31]"]
to = ["u_regs.stage_rdata_q"]
reason = "these reply bits are 0 for every slice register (SLICE_ID, MBIST_CTRL, MBIST_STATUS in slice_mbist.v), so the slice drives them from tie cells and its Liberty view gives them no clock"

# Slice scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "func_arr_off"]
reason = "scan_en is held at 0 in the functional modes. Inside each slice these pins reach only the SI pin of the first flip-flop of each chain, which scan_en at 0 deselects, so they carry data only in scan_shift."

# Register port byte address
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "every register access is a whole 32-bit word, so byte address bits [1:0] are ignored (doc/interface.rst, reg_addr)"
