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
# lines differ from its own.
[power]
sources.VDD = [["M9", 16.470, 239.240], ["M9", 16.470, 246.240], ["M9", 16.470, 253.240], ["M9", 70.470, 239.240], ["M9", 70.470, 246.240], ["M9", 70.470, 253.240], ["M9", 124.470, 239.240], ["M9", 124.470, 246.240], ["M9", 124.470, 253.240], ["M9", 113.670, 239.240], ["M9", 113.670, 246.240], ["M9", 113.670, 253.240], ["M9", 167.670, 239.240], ["M9", 167.670, 246.240], ["M9", 167.670, 253.240], ["M9", 221.670, 239.240], ["M9", 221.670, 246.240], ["M9", 221.670, 253.240], ["M9", 275.670, 239.240], ["M9", 275.670, 246.240], ["M9", 275.670, 253.240], ["M9", 264.870, 239.240], ["M9", 264.870, 246.240], ["M9", 264.870, 253.240], ["M9", 318.870, 239.240], ["M9", 318.870, 246.240], ["M9", 318.870, 253.240], ["M9", 372.870, 239.240], ["M9", 372.870, 246.240], ["M9", 372.870, 253.240], ["M9", 426.870, 239.240], ["M9", 426.870, 246.240], ["M9", 426.870, 253.240], ["M9", 416.070, 239.240], ["M9", 416.070, 246.240], ["M9", 416.070, 253.240], ["M9", 470.070, 239.240], ["M9", 470.070, 246.240], ["M9", 470.070, 253.240], ["M9", 524.070, 239.240], ["M9", 524.070, 246.240], ["M9", 524.070, 253.240], ["M9", 513.270, 239.240], ["M9", 513.270, 246.240], ["M9", 513.270, 253.240], ["M9", 567.270, 239.240], ["M9", 567.270, 246.240], ["M9", 567.270, 253.240], ["M9", 621.270, 239.240], ["M9", 621.270, 246.240], ["M9", 621.270, 253.240]]
sources.VDD_ARR = [["M9", 21.870, 39.240], ["M9", 21.870, 46.240], ["M9", 21.870, 53.240], ["M9", 21.870, 139.240], ["M9", 21.870, 146.240], ["M9", 21.870, 153.240], ["M9", 21.870, 339.240], ["M9", 21.870, 346.240], ["M9", 21.870, 353.240], ["M9", 21.870, 439.240], ["M9", 21.870, 446.240], ["M9", 21.870, 453.240], ["M9", 75.870, 89.240], ["M9", 75.870, 96.240], ["M9", 75.870, 103.240], ["M9", 65.070, 89.240], ["M9", 65.070, 96.240], ["M9", 65.070, 103.240], ["M9", 75.870, 189.240], ["M9", 75.870, 196.240], ["M9", 75.870, 203.240], ["M9", 65.070, 189.240], ["M9", 65.070, 196.240], ["M9", 65.070, 203.240], ["M9", 75.870, 289.240], ["M9", 75.870, 296.240], ["M9", 75.870, 303.240], ["M9", 65.070, 289.240], ["M9", 65.070, 296.240], ["M9", 65.070, 303.240], ["M9", 75.870, 389.240], ["M9", 75.870, 396.240], ["M9", 75.870, 403.240], ["M9", 65.070, 389.240], ["M9", 65.070, 396.240], ["M9", 65.070, 403.240], ["M9", 119.070, 39.240], ["M9", 119.070, 46.240], ["M9", 119.070, 53.240], ["M9", 119.070, 139.240], ["M9", 119.070, 146.240], ["M9", 119.070, 153.240], ["M9", 119.070, 339.240], ["M9", 119.070, 346.240], ["M9", 119.070, 353.240], ["M9", 119.070, 439.240], ["M9", 119.070, 446.240], ["M9", 119.070, 453.240], ["M9", 173.070, 89.240], ["M9", 173.070, 96.240], ["M9", 173.070, 103.240], ["M9", 173.070, 189.240], ["M9", 173.070, 196.240], ["M9", 173.070, 203.240], ["M9", 173.070, 289.240], ["M9", 173.070, 296.240], ["M9", 173.070, 303.240], ["M9", 173.070, 389.240], ["M9", 173.070, 396.240], ["M9", 173.070, 403.240], ["M9", 270.270, 89.240], ["M9", 270.270, 96.240], ["M9", 270.270, 103.240], ["M9", 270.270, 189.240], ["M9", 270.270, 196.240], ["M9", 270.270, 203.240], ["M9", 270.270, 289.240], ["M9", 270.270, 296.240], ["M9", 270.270, 303.240], ["M9", 270.270, 389.240], ["M9", 270.270, 396.240], ["M9", 270.270, 403.240], ["M9", 324.270, 39.240], ["M9", 324.270, 46.240], ["M9", 324.270, 53.240], ["M9", 313.470, 39.240], ["M9", 313.470, 46.240], ["M9", 313.470, 53.240], ["M9", 324.270, 139.240], ["M9", 324.270, 146.240], ["M9", 324.270, 153.240], ["M9", 313.470, 139.240], ["M9", 313.470, 146.240], ["M9", 313.470, 153.240], ["M9", 324.270, 339.240], ["M9", 324.270, 346.240], ["M9", 324.270, 353.240], ["M9", 313.470, 339.240], ["M9", 313.470, 346.240], ["M9", 313.470, 353.240], ["M9", 324.270, 439.240], ["M9", 324.270, 446.240], ["M9", 324.270, 453.240], ["M9", 313.470, 439.240], ["M9", 313.470, 446.240], ["M9", 313.470, 453.240], ["M9", 367.470, 89.240], ["M9", 367.470, 96.240], ["M9", 367.470, 103.240], ["M9", 367.470, 189.240], ["M9", 367.470, 196.240], ["M9", 367.470, 203.240], ["M9", 367.470, 289.240], ["M9", 367.470, 296.240], ["M9", 367.470, 303.240], ["M9", 367.470, 389.240], ["M9", 367.470, 396.240], ["M9", 367.470, 403.240], ["M9", 475.470, 89.240], ["M9", 475.470, 96.240], ["M9", 475.470, 103.240], ["M9", 464.670, 89.240], ["M9", 464.670, 96.240], ["M9", 464.670, 103.240], ["M9", 475.470, 189.240], ["M9", 475.470, 196.240], ["M9", 475.470, 203.240], ["M9", 464.670, 189.240], ["M9", 464.670, 196.240], ["M9", 464.670, 203.240], ["M9", 475.470, 289.240], ["M9", 475.470, 296.240], ["M9", 475.470, 303.240], ["M9", 464.670, 289.240], ["M9", 464.670, 296.240], ["M9", 464.670, 303.240], ["M9", 475.470, 389.240], ["M9", 475.470, 396.240], ["M9", 475.470, 403.240], ["M9", 464.670, 389.240], ["M9", 464.670, 396.240], ["M9", 464.670, 403.240], ["M9", 518.670, 39.240], ["M9", 518.670, 46.240], ["M9", 518.670, 53.240], ["M9", 518.670, 139.240], ["M9", 518.670, 146.240], ["M9", 518.670, 153.240], ["M9", 518.670, 339.240], ["M9", 518.670, 346.240], ["M9", 518.670, 353.240], ["M9", 518.670, 439.240], ["M9", 518.670, 446.240], ["M9", 518.670, 453.240], ["M9", 572.670, 89.240], ["M9", 572.670, 96.240], ["M9", 572.670, 103.240], ["M9", 572.670, 189.240], ["M9", 572.670, 196.240], ["M9", 572.670, 203.240], ["M9", 572.670, 289.240], ["M9", 572.670, 296.240], ["M9", 572.670, 303.240], ["M9", 572.670, 389.240], ["M9", 572.670, 396.240], ["M9", 572.670, 403.240], ["M9", 626.670, 39.240], ["M9", 626.670, 46.240], ["M9", 626.670, 53.240], ["M9", 615.870, 39.240], ["M9", 615.870, 46.240], ["M9", 615.870, 53.240], ["M9", 626.670, 139.240], ["M9", 626.670, 146.240], ["M9", 626.670, 153.240], ["M9", 615.870, 139.240], ["M9", 615.870, 146.240], ["M9", 615.870, 153.240], ["M9", 626.670, 339.240], ["M9", 626.670, 346.240], ["M9", 626.670, 353.240], ["M9", 615.870, 339.240], ["M9", 615.870, 346.240], ["M9", 615.870, 353.240], ["M9", 626.670, 439.240], ["M9", 626.670, 446.240], ["M9", 626.670, 453.240], ["M9", 615.870, 439.240], ["M9", 615.870, 446.240], ["M9", 615.870, 453.240]]
sources.VSS = [["M9", 24.570, 89.240], ["M9", 24.570, 96.240], ["M9", 24.570, 103.240], ["M9", 19.170, 89.240], ["M9", 19.170, 96.240], ["M9", 19.170, 103.240], ["M9", 13.770, 89.240], ["M9", 13.770, 96.240], ["M9", 13.770, 103.240], ["M9", 24.570, 189.240], ["M9", 24.570, 196.240], ["M9", 24.570, 203.240], ["M9", 19.170, 189.240], ["M9", 19.170, 196.240], ["M9", 19.170, 203.240], ["M9", 13.770, 189.240], ["M9", 13.770, 196.240], ["M9", 13.770, 203.240], ["M9", 24.570, 289.240], ["M9", 24.570, 296.240], ["M9", 24.570, 303.240], ["M9", 19.170, 289.240], ["M9", 19.170, 296.240], ["M9", 19.170, 303.240], ["M9", 13.770, 289.240], ["M9", 13.770, 296.240], ["M9", 13.770, 303.240], ["M9", 24.570, 389.240], ["M9", 24.570, 396.240], ["M9", 24.570, 403.240], ["M9", 19.170, 389.240], ["M9", 19.170, 396.240], ["M9", 19.170, 403.240], ["M9", 13.770, 389.240], ["M9", 13.770, 396.240], ["M9", 13.770, 403.240], ["M9", 73.170, 39.240], ["M9", 73.170, 46.240], ["M9", 73.170, 53.240], ["M9", 67.770, 39.240], ["M9", 67.770, 46.240], ["M9", 67.770, 53.240], ["M9", 73.170, 139.240], ["M9", 73.170, 146.240], ["M9", 73.170, 153.240], ["M9", 67.770, 139.240], ["M9", 67.770, 146.240], ["M9", 67.770, 153.240], ["M9", 73.170, 339.240], ["M9", 73.170, 346.240], ["M9", 73.170, 353.240], ["M9", 67.770, 339.240], ["M9", 67.770, 346.240], ["M9", 67.770, 353.240], ["M9", 73.170, 439.240], ["M9", 73.170, 446.240], ["M9", 73.170, 453.240], ["M9", 67.770, 439.240], ["M9", 67.770, 446.240], ["M9", 67.770, 453.240], ["M9", 121.770, 89.240], ["M9", 121.770, 96.240], ["M9", 121.770, 103.240], ["M9", 116.370, 89.240], ["M9", 116.370, 96.240], ["M9", 116.370, 103.240], ["M9", 121.770, 189.240], ["M9", 121.770, 196.240], ["M9", 121.770, 203.240], ["M9", 116.370, 189.240], ["M9", 116.370, 196.240], ["M9", 116.370, 203.240], ["M9", 121.770, 289.240], ["M9", 121.770, 296.240], ["M9", 121.770, 303.240], ["M9", 116.370, 289.240], ["M9", 116.370, 296.240], ["M9", 116.370, 303.240], ["M9", 121.770, 389.240], ["M9", 121.770, 396.240], ["M9", 121.770, 403.240], ["M9", 116.370, 389.240], ["M9", 116.370, 396.240], ["M9", 116.370, 403.240], ["M9", 175.770, 39.240], ["M9", 175.770, 46.240], ["M9", 175.770, 53.240], ["M9", 170.370, 39.240], ["M9", 170.370, 46.240], ["M9", 170.370, 53.240], ["M9", 164.970, 39.240], ["M9", 164.970, 46.240], ["M9", 164.970, 53.240], ["M9", 175.770, 139.240], ["M9", 175.770, 146.240], ["M9", 175.770, 153.240], ["M9", 170.370, 139.240], ["M9", 170.370, 146.240], ["M9", 170.370, 153.240], ["M9", 164.970, 139.240], ["M9", 164.970, 146.240], ["M9", 164.970, 153.240], ["M9", 175.770, 339.240], ["M9", 175.770, 346.240], ["M9", 175.770, 353.240], ["M9", 170.370, 339.240], ["M9", 170.370, 346.240], ["M9", 170.370, 353.240], ["M9", 164.970, 339.240], ["M9", 164.970, 346.240], ["M9", 164.970, 353.240], ["M9", 175.770, 439.240], ["M9", 175.770, 446.240], ["M9", 175.770, 453.240], ["M9", 170.370, 439.240], ["M9", 170.370, 446.240], ["M9", 170.370, 453.240], ["M9", 164.970, 439.240], ["M9", 164.970, 446.240], ["M9", 164.970, 453.240], ["M9", 224.370, 39.240], ["M9", 224.370, 46.240], ["M9", 224.370, 53.240], ["M9", 218.970, 39.240], ["M9", 218.970, 46.240], ["M9", 218.970, 53.240], ["M9", 213.570, 39.240], ["M9", 213.570, 46.240], ["M9", 213.570, 53.240], ["M9", 224.370, 89.240], ["M9", 224.370, 96.240], ["M9", 224.370, 103.240], ["M9", 218.970, 89.240], ["M9", 218.970, 96.240], ["M9", 218.970, 103.240], ["M9", 213.570, 89.240], ["M9", 213.570, 96.240], ["M9", 213.570, 103.240], ["M9", 224.370, 139.240], ["M9", 224.370, 146.240], ["M9", 224.370, 153.240], ["M9", 218.970, 139.240], ["M9", 218.970, 146.240], ["M9", 218.970, 153.240], ["M9", 213.570, 139.240], ["M9", 213.570, 146.240], ["M9", 213.570, 153.240], ["M9", 224.370, 189.240], ["M9", 224.370, 196.240], ["M9", 224.370, 203.240], ["M9", 218.970, 189.240], ["M9", 218.970, 196.240], ["M9", 218.970, 203.240], ["M9", 213.570, 189.240], ["M9", 213.570, 196.240], ["M9", 213.570, 203.240], ["M9", 224.370, 289.240], ["M9", 224.370, 296.240], ["M9", 224.370, 303.240], ["M9", 218.970, 289.240], ["M9", 218.970, 296.240], ["M9", 218.970, 303.240], ["M9", 213.570, 289.240], ["M9", 213.570, 296.240], ["M9", 213.570, 303.240], ["M9", 224.370, 339.240], ["M9", 224.370, 346.240], ["M9", 224.370, 353.240], ["M9", 218.970, 339.240], ["M9", 218.970, 346.240], ["M9", 218.970, 353.240], ["M9", 213.570, 339.240], ["M9", 213.570, 346.240], ["M9", 213.570, 353.240], ["M9", 224.370, 389.240], ["M9", 224.370, 396.240], ["M9", 224.370, 403.240], ["M9", 218.970, 389.240], ["M9", 218.970, 396.240], ["M9", 218.970, 403.240], ["M9", 213.570, 389.240], ["M9", 213.570, 396.240], ["M9", 213.570, 403.240], ["M9", 224.370, 439.240], ["M9", 224.370, 446.240], ["M9", 224.370, 453.240], ["M9", 218.970, 439.240], ["M9", 218.970, 446.240], ["M9", 218.970, 453.240], ["M9", 213.570, 439.240], ["M9", 213.570, 446.240], ["M9", 213.570, 453.240], ["M9", 272.970, 39.240], ["M9", 272.970, 46.240], ["M9", 272.970, 53.240], ["M9", 267.570, 39.240], ["M9", 267.570, 46.240], ["M9", 267.570, 53.240], ["M9", 272.970, 139.240], ["M9", 272.970, 146.240], ["M9", 272.970, 153.240], ["M9", 267.570, 139.240], ["M9", 267.570, 146.240], ["M9", 267.570, 153.240], ["M9", 272.970, 339.240], ["M9", 272.970, 346.240], ["M9", 272.970, 353.240], ["M9", 267.570, 339.240], ["M9", 267.570, 346.240], ["M9", 267.570, 353.240], ["M9", 272.970, 439.240], ["M9", 272.970, 446.240], ["M9", 272.970, 453.240], ["M9", 267.570, 439.240], ["M9", 267.570, 446.240], ["M9", 267.570, 453.240], ["M9", 321.570, 89.240], ["M9", 321.570, 96.240], ["M9", 321.570, 103.240], ["M9", 316.170, 89.240], ["M9", 316.170, 96.240], ["M9", 316.170, 103.240], ["M9", 321.570, 189.240], ["M9", 321.570, 196.240], ["M9", 321.570, 203.240], ["M9", 316.170, 189.240], ["M9", 316.170, 196.240], ["M9", 316.170, 203.240], ["M9", 321.570, 289.240], ["M9", 321.570, 296.240], ["M9", 321.570, 303.240], ["M9", 316.170, 289.240], ["M9", 316.170, 296.240], ["M9", 316.170, 303.240], ["M9", 321.570, 389.240], ["M9", 321.570, 396.240], ["M9", 321.570, 403.240], ["M9", 316.170, 389.240], ["M9", 316.170, 396.240], ["M9", 316.170, 403.240], ["M9", 375.570, 39.240], ["M9", 375.570, 46.240], ["M9", 375.570, 53.240], ["M9", 370.170, 39.240], ["M9", 370.170, 46.240], ["M9", 370.170, 53.240], ["M9", 364.770, 39.240], ["M9", 364.770, 46.240], ["M9", 364.770, 53.240], ["M9", 375.570, 139.240], ["M9", 375.570, 146.240], ["M9", 375.570, 153.240], ["M9", 370.170, 139.240], ["M9", 370.170, 146.240], ["M9", 370.170, 153.240], ["M9", 364.770, 139.240], ["M9", 364.770, 146.240], ["M9", 364.770, 153.240], ["M9", 375.570, 339.240], ["M9", 375.570, 346.240], ["M9", 375.570, 353.240], ["M9", 370.170, 339.240], ["M9", 370.170, 346.240], ["M9", 370.170, 353.240], ["M9", 364.770, 339.240], ["M9", 364.770, 346.240], ["M9", 364.770, 353.240], ["M9", 375.570, 439.240], ["M9", 375.570, 446.240], ["M9", 375.570, 453.240], ["M9", 370.170, 439.240], ["M9", 370.170, 446.240], ["M9", 370.170, 453.240], ["M9", 364.770, 439.240], ["M9", 364.770, 446.240], ["M9", 364.770, 453.240], ["M9", 424.170, 39.240], ["M9", 424.170, 46.240], ["M9", 424.170, 53.240], ["M9", 418.770, 39.240], ["M9", 418.770, 46.240], ["M9", 418.770, 53.240], ["M9", 413.370, 39.240], ["M9", 413.370, 46.240], ["M9", 413.370, 53.240], ["M9", 424.170, 89.240], ["M9", 424.170, 96.240], ["M9", 424.170, 103.240], ["M9", 418.770, 89.240], ["M9", 418.770, 96.240], ["M9", 418.770, 103.240], ["M9", 413.370, 89.240], ["M9", 413.370, 96.240], ["M9", 413.370, 103.240], ["M9", 424.170, 139.240], ["M9", 424.170, 146.240], ["M9", 424.170, 153.240], ["M9", 418.770, 139.240], ["M9", 418.770, 146.240], ["M9", 418.770, 153.240], ["M9", 413.370, 139.240], ["M9", 413.370, 146.240], ["M9", 413.370, 153.240], ["M9", 424.170, 189.240], ["M9", 424.170, 196.240], ["M9", 424.170, 203.240], ["M9", 418.770, 189.240], ["M9", 418.770, 196.240], ["M9", 418.770, 203.240], ["M9", 413.370, 189.240], ["M9", 413.370, 196.240], ["M9", 413.370, 203.240], ["M9", 424.170, 289.240], ["M9", 424.170, 296.240], ["M9", 424.170, 303.240], ["M9", 418.770, 289.240], ["M9", 418.770, 296.240], ["M9", 418.770, 303.240], ["M9", 413.370, 289.240], ["M9", 413.370, 296.240], ["M9", 413.370, 303.240], ["M9", 424.170, 339.240], ["M9", 424.170, 346.240], ["M9", 424.170, 353.240], ["M9", 418.770, 339.240], ["M9", 418.770, 346.240], ["M9", 418.770, 353.240], ["M9", 413.370, 339.240], ["M9", 413.370, 346.240], ["M9", 413.370, 353.240], ["M9", 424.170, 389.240], ["M9", 424.170, 396.240], ["M9", 424.170, 403.240], ["M9", 418.770, 389.240], ["M9", 418.770, 396.240], ["M9", 418.770, 403.240], ["M9", 413.370, 389.240], ["M9", 413.370, 396.240], ["M9", 413.370, 403.240], ["M9", 424.170, 439.240], ["M9", 424.170, 446.240], ["M9", 424.170, 453.240], ["M9", 418.770, 439.240], ["M9", 418.770, 446.240], ["M9", 418.770, 453.240], ["M9", 413.370, 439.240], ["M9", 413.370, 446.240], ["M9", 413.370, 453.240], ["M9", 472.770, 39.240], ["M9", 472.770, 46.240], ["M9", 472.770, 53.240], ["M9", 467.370, 39.240], ["M9", 467.370, 46.240], ["M9", 467.370, 53.240], ["M9", 472.770, 139.240], ["M9", 472.770, 146.240], ["M9", 472.770, 153.240], ["M9", 467.370, 139.240], ["M9", 467.370, 146.240], ["M9", 467.370, 153.240], ["M9", 472.770, 339.240], ["M9", 472.770, 346.240], ["M9", 472.770, 353.240], ["M9", 467.370, 339.240], ["M9", 467.370, 346.240], ["M9", 467.370, 353.240], ["M9", 472.770, 439.240], ["M9", 472.770, 446.240], ["M9", 472.770, 453.240], ["M9", 467.370, 439.240], ["M9", 467.370, 446.240], ["M9", 467.370, 453.240], ["M9", 526.770, 89.240], ["M9", 526.770, 96.240], ["M9", 526.770, 103.240], ["M9", 521.370, 89.240], ["M9", 521.370, 96.240], ["M9", 521.370, 103.240], ["M9", 515.970, 89.240], ["M9", 515.970, 96.240], ["M9", 515.970, 103.240], ["M9", 526.770, 189.240], ["M9", 526.770, 196.240], ["M9", 526.770, 203.240], ["M9", 521.370, 189.240], ["M9", 521.370, 196.240], ["M9", 521.370, 203.240], ["M9", 515.970, 189.240], ["M9", 515.970, 196.240], ["M9", 515.970, 203.240], ["M9", 526.770, 289.240], ["M9", 526.770, 296.240], ["M9", 526.770, 303.240], ["M9", 521.370, 289.240], ["M9", 521.370, 296.240], ["M9", 521.370, 303.240], ["M9", 515.970, 289.240], ["M9", 515.970, 296.240], ["M9", 515.970, 303.240], ["M9", 526.770, 389.240], ["M9", 526.770, 396.240], ["M9", 526.770, 403.240], ["M9", 521.370, 389.240], ["M9", 521.370, 396.240], ["M9", 521.370, 403.240], ["M9", 515.970, 389.240], ["M9", 515.970, 396.240], ["M9", 515.970, 403.240], ["M9", 575.370, 39.240], ["M9", 575.370, 46.240], ["M9", 575.370, 53.240], ["M9", 569.970, 39.240], ["M9", 569.970, 46.240], ["M9", 569.970, 53.240], ["M9", 564.570, 39.240], ["M9", 564.570, 46.240], ["M9", 564.570, 53.240], ["M9", 575.370, 139.240], ["M9", 575.370, 146.240], ["M9", 575.370, 153.240], ["M9", 569.970, 139.240], ["M9", 569.970, 146.240], ["M9", 569.970, 153.240], ["M9", 564.570, 139.240], ["M9", 564.570, 146.240], ["M9", 564.570, 153.240], ["M9", 575.370, 339.240], ["M9", 575.370, 346.240], ["M9", 575.370, 353.240], ["M9", 569.970, 339.240], ["M9", 569.970, 346.240], ["M9", 569.970, 353.240], ["M9", 564.570, 339.240], ["M9", 564.570, 346.240], ["M9", 564.570, 353.240], ["M9", 575.370, 439.240], ["M9", 575.370, 446.240], ["M9", 575.370, 453.240], ["M9", 569.970, 439.240], ["M9", 569.970, 446.240], ["M9", 569.970, 453.240], ["M9", 564.570, 439.240], ["M9", 564.570, 446.240], ["M9", 564.570, 453.240], ["M9", 623.970, 89.240], ["M9", 623.970, 96.240], ["M9", 623.970, 103.240], ["M9", 618.570, 89.240], ["M9", 618.570, 96.240], ["M9", 618.570, 103.240], ["M9", 613.170, 89.240], ["M9", 613.170, 96.240], ["M9", 613.170, 103.240], ["M9", 623.970, 189.240], ["M9", 623.970, 196.240], ["M9", 623.970, 203.240], ["M9", 618.570, 189.240], ["M9", 618.570, 196.240], ["M9", 618.570, 203.240], ["M9", 613.170, 189.240], ["M9", 613.170, 196.240], ["M9", 613.170, 203.240], ["M9", 623.970, 289.240], ["M9", 623.970, 296.240], ["M9", 623.970, 303.240], ["M9", 618.570, 289.240], ["M9", 618.570, 296.240], ["M9", 618.570, 303.240], ["M9", 613.170, 289.240], ["M9", 613.170, 296.240], ["M9", 613.170, 303.240], ["M9", 623.970, 389.240], ["M9", 623.970, 396.240], ["M9", 623.970, 403.240], ["M9", 618.570, 389.240], ["M9", 618.570, 396.240], ["M9", 618.570, 403.240], ["M9", 613.170, 389.240], ["M9", 613.170, 396.240], ["M9", 613.170, 403.240]]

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
to = ["u_regs.reply_q", "u_regs.reply_rdata_q"]
modes = ["func", "func_arr_off"]
reason = "the clamped configuration reply of the open slice is captured in reply_q and reply_rdata_q, which can sample it while arr_iso rises. Nothing else in u_regs reads the reply. The state machine decides on reply_q alone and ends the access two cycles later with the captured data only if array_isolated from u_array_status_sync is still 0, which shows that arr_iso was 0 at the capture edge. Otherwise the access ends with data 0 and reg_error, as for any access open when the array parks."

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
to = ["u_regs.reply_rdata_q"]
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
