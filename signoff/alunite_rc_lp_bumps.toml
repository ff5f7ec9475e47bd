# ==========================================================================
# alunite_rc_lp_bumps.toml
# Supply bumps of the top at the low-power build's outline
# ==========================================================================

# ---------------------------------------------------------------- power
# The supply enters at the bumps on M9, which are the top's supply pins:
# VDD and VSS alternate like a chessboard at a 40 um pitch from the die
# centre, and each bump's pin is the M9 strap of its net under its 16 um
# pad. The feed points below, one at the centre of each strap piece, are
# written by flow/top_bumps.tcl from the placed top. They follow the die, so
# they are written again whenever the partition outline changes.
[power]
mode = "func"
sources.VDD = [
  ["M9", 13.632, 76.580], ["M9", 13.632, 78.580], ["M9", 13.632, 80.580], ["M9", 13.632, 82.580],
  ["M9", 13.632, 84.580], ["M9", 13.632, 86.580], ["M9", 13.632, 88.580], ["M9", 13.632, 90.580],
  ["M9", 21.632, 76.580], ["M9", 21.632, 78.580], ["M9", 21.632, 80.580], ["M9", 21.632, 82.580],
  ["M9", 21.632, 84.580], ["M9", 21.632, 86.580], ["M9", 21.632, 88.580], ["M9", 21.632, 90.580],
  ["M9", 13.632, 156.580], ["M9", 13.632, 158.580], ["M9", 13.632, 160.580], ["M9", 13.632, 162.580],
  ["M9", 13.632, 164.580], ["M9", 13.632, 166.580], ["M9", 13.632, 168.580], ["M9", 13.632, 170.580],
  ["M9", 21.632, 156.580], ["M9", 21.632, 158.580], ["M9", 21.632, 160.580], ["M9", 21.632, 162.580],
  ["M9", 21.632, 164.580], ["M9", 21.632, 166.580], ["M9", 21.632, 168.580], ["M9", 21.632, 170.580],
  ["M9", 13.632, 236.580], ["M9", 13.632, 238.580], ["M9", 13.632, 240.580], ["M9", 13.632, 242.580],
  ["M9", 13.632, 244.580], ["M9", 13.632, 246.580], ["M9", 13.632, 248.580], ["M9", 13.632, 250.580],
  ["M9", 21.632, 236.580], ["M9", 21.632, 238.580], ["M9", 21.632, 240.580], ["M9", 21.632, 242.580],
  ["M9", 21.632, 244.580], ["M9", 21.632, 246.580], ["M9", 21.632, 248.580], ["M9", 21.632, 250.580],
  ["M9", 13.632, 316.580], ["M9", 13.632, 318.580], ["M9", 13.632, 320.580], ["M9", 13.632, 322.580],
  ["M9", 13.632, 324.580], ["M9", 13.632, 326.580], ["M9", 13.632, 328.580], ["M9", 13.632, 330.580],
  ["M9", 21.632, 316.580], ["M9", 21.632, 318.580], ["M9", 21.632, 320.580], ["M9", 21.632, 322.580],
  ["M9", 21.632, 324.580], ["M9", 21.632, 326.580], ["M9", 21.632, 328.580], ["M9", 21.632, 330.580],
  ["M9", 53.632, 36.580], ["M9", 53.632, 38.580], ["M9", 53.632, 40.580], ["M9", 53.632, 42.580],
  ["M9", 53.632, 44.580], ["M9", 53.632, 46.580], ["M9", 53.632, 48.580], ["M9", 53.632, 50.580],
  ["M9", 61.632, 36.580], ["M9", 61.632, 38.580], ["M9", 61.632, 40.580], ["M9", 61.632, 42.580],
  ["M9", 61.632, 44.580], ["M9", 61.632, 46.580], ["M9", 61.632, 48.580], ["M9", 61.632, 50.580],
  ["M9", 53.632, 116.580], ["M9", 53.632, 118.580], ["M9", 53.632, 120.580], ["M9", 53.632, 122.580],
  ["M9", 53.632, 124.580], ["M9", 53.632, 126.580], ["M9", 53.632, 128.580], ["M9", 53.632, 130.580],
  ["M9", 61.632, 116.580], ["M9", 61.632, 118.580], ["M9", 61.632, 120.580], ["M9", 61.632, 122.580],
  ["M9", 61.632, 124.580], ["M9", 61.632, 126.580], ["M9", 61.632, 128.580], ["M9", 61.632, 130.580],
  ["M9", 53.632, 196.580], ["M9", 53.632, 198.580], ["M9", 53.632, 200.580], ["M9", 53.632, 202.580],
  ["M9", 53.632, 204.580], ["M9", 53.632, 206.580], ["M9", 53.632, 208.580], ["M9", 53.632, 210.580],
  ["M9", 61.632, 196.580], ["M9", 61.632, 198.580], ["M9", 61.632, 200.580], ["M9", 61.632, 202.580],
  ["M9", 61.632, 204.580], ["M9", 61.632, 206.580], ["M9", 61.632, 208.580], ["M9", 61.632, 210.580],
  ["M9", 53.632, 276.580], ["M9", 53.632, 278.580], ["M9", 53.632, 280.580], ["M9", 53.632, 282.580],
  ["M9", 53.632, 284.580], ["M9", 53.632, 286.580], ["M9", 53.632, 288.580], ["M9", 53.632, 290.580],
  ["M9", 61.632, 276.580], ["M9", 61.632, 278.580], ["M9", 61.632, 280.580], ["M9", 61.632, 282.580],
  ["M9", 61.632, 284.580], ["M9", 61.632, 286.580], ["M9", 61.632, 288.580], ["M9", 61.632, 290.580],
  ["M9", 53.632, 356.580], ["M9", 53.632, 358.580], ["M9", 53.632, 360.580], ["M9", 53.632, 362.580],
  ["M9", 53.632, 364.580], ["M9", 53.632, 366.580], ["M9", 53.632, 368.580], ["M9", 53.632, 370.580],
  ["M9", 61.632, 356.580], ["M9", 61.632, 358.580], ["M9", 61.632, 360.580], ["M9", 61.632, 362.580],
  ["M9", 61.632, 364.580], ["M9", 61.632, 366.580], ["M9", 61.632, 368.580], ["M9", 61.632, 370.580],
  ["M9", 93.632, 76.580], ["M9", 93.632, 78.580], ["M9", 93.632, 80.580], ["M9", 93.632, 82.580],
  ["M9", 93.632, 84.580], ["M9", 93.632, 86.580], ["M9", 93.632, 88.580], ["M9", 93.632, 90.580],
  ["M9", 101.632, 76.580], ["M9", 101.632, 78.580], ["M9", 101.632, 80.580], ["M9", 101.632, 82.580],
  ["M9", 101.632, 84.580], ["M9", 101.632, 86.580], ["M9", 101.632, 88.580], ["M9", 101.632, 90.580],
  ["M9", 93.632, 156.580], ["M9", 93.632, 158.580], ["M9", 93.632, 160.580], ["M9", 93.632, 162.580],
  ["M9", 93.632, 164.580], ["M9", 93.632, 166.580], ["M9", 93.632, 168.580], ["M9", 93.632, 170.580],
  ["M9", 101.632, 156.580], ["M9", 101.632, 158.580], ["M9", 101.632, 160.580], ["M9", 101.632, 162.580],
  ["M9", 101.632, 164.580], ["M9", 101.632, 166.580], ["M9", 101.632, 168.580], ["M9", 101.632, 170.580],
  ["M9", 93.632, 236.580], ["M9", 93.632, 238.580], ["M9", 93.632, 240.580], ["M9", 93.632, 242.580],
  ["M9", 93.632, 244.580], ["M9", 93.632, 246.580], ["M9", 93.632, 248.580], ["M9", 93.632, 250.580],
  ["M9", 101.632, 236.580], ["M9", 101.632, 238.580], ["M9", 101.632, 240.580], ["M9", 101.632, 242.580],
  ["M9", 101.632, 244.580], ["M9", 101.632, 246.580], ["M9", 101.632, 248.580], ["M9", 101.632, 250.580],
  ["M9", 93.632, 316.580], ["M9", 93.632, 318.580], ["M9", 93.632, 320.580], ["M9", 93.632, 322.580],
  ["M9", 93.632, 324.580], ["M9", 93.632, 326.580], ["M9", 93.632, 328.580], ["M9", 93.632, 330.580],
  ["M9", 101.632, 316.580], ["M9", 101.632, 318.580], ["M9", 101.632, 320.580], ["M9", 101.632, 322.580],
  ["M9", 101.632, 324.580], ["M9", 101.632, 326.580], ["M9", 101.632, 328.580], ["M9", 101.632, 330.580],
  ["M9", 133.632, 36.580], ["M9", 133.632, 38.580], ["M9", 133.632, 40.580], ["M9", 133.632, 42.580],
  ["M9", 133.632, 44.580], ["M9", 133.632, 46.580], ["M9", 133.632, 48.580], ["M9", 133.632, 50.580],
  ["M9", 141.632, 36.580], ["M9", 141.632, 38.580], ["M9", 141.632, 40.580], ["M9", 141.632, 42.580],
  ["M9", 141.632, 44.580], ["M9", 141.632, 46.580], ["M9", 141.632, 48.580], ["M9", 141.632, 50.580],
  ["M9", 133.632, 116.580], ["M9", 133.632, 118.580], ["M9", 133.632, 120.580], ["M9", 133.632, 122.580],
  ["M9", 133.632, 124.580], ["M9", 133.632, 126.580], ["M9", 133.632, 128.580], ["M9", 133.632, 130.580],
  ["M9", 141.632, 116.580], ["M9", 141.632, 118.580], ["M9", 141.632, 120.580], ["M9", 141.632, 122.580],
  ["M9", 141.632, 124.580], ["M9", 141.632, 126.580], ["M9", 141.632, 128.580], ["M9", 141.632, 130.580],
  ["M9", 133.632, 196.580], ["M9", 133.632, 198.580], ["M9", 133.632, 200.580], ["M9", 133.632, 202.580],
  ["M9", 133.632, 204.580], ["M9", 133.632, 206.580], ["M9", 133.632, 208.580], ["M9", 133.632, 210.580],
  ["M9", 141.632, 196.580], ["M9", 141.632, 198.580], ["M9", 141.632, 200.580], ["M9", 141.632, 202.580],
  ["M9", 141.632, 204.580], ["M9", 141.632, 206.580], ["M9", 141.632, 208.580], ["M9", 141.632, 210.580],
  ["M9", 133.632, 276.580], ["M9", 133.632, 278.580], ["M9", 133.632, 280.580], ["M9", 133.632, 282.580],
  ["M9", 133.632, 284.580], ["M9", 133.632, 286.580], ["M9", 133.632, 288.580], ["M9", 133.632, 290.580],
  ["M9", 141.632, 276.580], ["M9", 141.632, 278.580], ["M9", 141.632, 280.580], ["M9", 141.632, 282.580],
  ["M9", 141.632, 284.580], ["M9", 141.632, 286.580], ["M9", 141.632, 288.580], ["M9", 141.632, 290.580],
  ["M9", 133.632, 356.580], ["M9", 133.632, 358.580], ["M9", 133.632, 360.580], ["M9", 133.632, 362.580],
  ["M9", 133.632, 364.580], ["M9", 133.632, 366.580], ["M9", 133.632, 368.580], ["M9", 133.632, 370.580],
  ["M9", 141.632, 356.580], ["M9", 141.632, 358.580], ["M9", 141.632, 360.580], ["M9", 141.632, 362.580],
  ["M9", 141.632, 364.580], ["M9", 141.632, 366.580], ["M9", 141.632, 368.580], ["M9", 141.632, 370.580],
  ["M9", 173.632, 76.580], ["M9", 173.632, 78.580], ["M9", 173.632, 80.580], ["M9", 173.632, 82.580],
  ["M9", 173.632, 84.580], ["M9", 173.632, 86.580], ["M9", 173.632, 88.580], ["M9", 173.632, 90.580],
  ["M9", 181.632, 76.580], ["M9", 181.632, 78.580], ["M9", 181.632, 80.580], ["M9", 181.632, 82.580],
  ["M9", 181.632, 84.580], ["M9", 181.632, 86.580], ["M9", 181.632, 88.580], ["M9", 181.632, 90.580],
  ["M9", 173.632, 156.580], ["M9", 173.632, 158.580], ["M9", 173.632, 160.580], ["M9", 173.632, 162.580],
  ["M9", 173.632, 164.580], ["M9", 173.632, 166.580], ["M9", 173.632, 168.580], ["M9", 173.632, 170.580],
  ["M9", 181.632, 156.580], ["M9", 181.632, 158.580], ["M9", 181.632, 160.580], ["M9", 181.632, 162.580],
  ["M9", 181.632, 164.580], ["M9", 181.632, 166.580], ["M9", 181.632, 168.580], ["M9", 181.632, 170.580],
  ["M9", 173.632, 236.580], ["M9", 173.632, 238.580], ["M9", 173.632, 240.580], ["M9", 173.632, 242.580],
  ["M9", 173.632, 244.580], ["M9", 173.632, 246.580], ["M9", 173.632, 248.580], ["M9", 173.632, 250.580],
  ["M9", 181.632, 236.580], ["M9", 181.632, 238.580], ["M9", 181.632, 240.580], ["M9", 181.632, 242.580],
  ["M9", 181.632, 244.580], ["M9", 181.632, 246.580], ["M9", 181.632, 248.580], ["M9", 181.632, 250.580],
  ["M9", 173.632, 316.580], ["M9", 173.632, 318.580], ["M9", 173.632, 320.580], ["M9", 173.632, 322.580],
  ["M9", 173.632, 324.580], ["M9", 173.632, 326.580], ["M9", 173.632, 328.580], ["M9", 173.632, 330.580],
  ["M9", 181.632, 316.580], ["M9", 181.632, 318.580], ["M9", 181.632, 320.580], ["M9", 181.632, 322.580],
  ["M9", 181.632, 324.580], ["M9", 181.632, 326.580], ["M9", 181.632, 328.580], ["M9", 181.632, 330.580],
  ["M9", 213.632, 36.580], ["M9", 213.632, 38.580], ["M9", 213.632, 40.580], ["M9", 213.632, 42.580],
  ["M9", 213.632, 44.580], ["M9", 213.632, 46.580], ["M9", 213.632, 48.580], ["M9", 213.632, 50.580],
  ["M9", 221.632, 36.580], ["M9", 221.632, 38.580], ["M9", 221.632, 40.580], ["M9", 221.632, 42.580],
  ["M9", 221.632, 44.580], ["M9", 221.632, 46.580], ["M9", 221.632, 48.580], ["M9", 221.632, 50.580],
  ["M9", 213.632, 116.580], ["M9", 213.632, 118.580], ["M9", 213.632, 120.580], ["M9", 213.632, 122.580],
  ["M9", 213.632, 124.580], ["M9", 213.632, 126.580], ["M9", 213.632, 128.580], ["M9", 213.632, 130.580],
  ["M9", 221.632, 116.580], ["M9", 221.632, 118.580], ["M9", 221.632, 120.580], ["M9", 221.632, 122.580],
  ["M9", 221.632, 124.580], ["M9", 221.632, 126.580], ["M9", 221.632, 128.580], ["M9", 221.632, 130.580],
  ["M9", 213.632, 196.580], ["M9", 213.632, 198.580], ["M9", 213.632, 200.580], ["M9", 213.632, 202.580],
  ["M9", 213.632, 204.580], ["M9", 213.632, 206.580], ["M9", 213.632, 208.580], ["M9", 213.632, 210.580],
  ["M9", 221.632, 196.580], ["M9", 221.632, 198.580], ["M9", 221.632, 200.580], ["M9", 221.632, 202.580],
  ["M9", 221.632, 204.580], ["M9", 221.632, 206.580], ["M9", 221.632, 208.580], ["M9", 221.632, 210.580],
  ["M9", 213.632, 276.580], ["M9", 213.632, 278.580], ["M9", 213.632, 280.580], ["M9", 213.632, 282.580],
  ["M9", 213.632, 284.580], ["M9", 213.632, 286.580], ["M9", 213.632, 288.580], ["M9", 213.632, 290.580],
  ["M9", 221.632, 276.580], ["M9", 221.632, 278.580], ["M9", 221.632, 280.580], ["M9", 221.632, 282.580],
  ["M9", 221.632, 284.580], ["M9", 221.632, 286.580], ["M9", 221.632, 288.580], ["M9", 221.632, 290.580],
  ["M9", 213.632, 356.580], ["M9", 213.632, 358.580], ["M9", 213.632, 360.580], ["M9", 213.632, 362.580],
  ["M9", 213.632, 364.580], ["M9", 213.632, 366.580], ["M9", 213.632, 368.580], ["M9", 213.632, 370.580],
  ["M9", 221.632, 356.580], ["M9", 221.632, 358.580], ["M9", 221.632, 360.580], ["M9", 221.632, 362.580],
  ["M9", 221.632, 364.580], ["M9", 221.632, 366.580], ["M9", 221.632, 368.580], ["M9", 221.632, 370.580],
  ["M9", 253.632, 76.580], ["M9", 253.632, 78.580], ["M9", 253.632, 80.580], ["M9", 253.632, 82.580],
  ["M9", 253.632, 84.580], ["M9", 253.632, 86.580], ["M9", 253.632, 88.580], ["M9", 253.632, 90.580],
  ["M9", 261.632, 76.580], ["M9", 261.632, 78.580], ["M9", 261.632, 80.580], ["M9", 261.632, 82.580],
  ["M9", 261.632, 84.580], ["M9", 261.632, 86.580], ["M9", 261.632, 88.580], ["M9", 261.632, 90.580],
  ["M9", 253.632, 156.580], ["M9", 253.632, 158.580], ["M9", 253.632, 160.580], ["M9", 253.632, 162.580],
  ["M9", 253.632, 164.580], ["M9", 253.632, 166.580], ["M9", 253.632, 168.580], ["M9", 253.632, 170.580],
  ["M9", 261.632, 156.580], ["M9", 261.632, 158.580], ["M9", 261.632, 160.580], ["M9", 261.632, 162.580],
  ["M9", 261.632, 164.580], ["M9", 261.632, 166.580], ["M9", 261.632, 168.580], ["M9", 261.632, 170.580],
  ["M9", 253.632, 236.580], ["M9", 253.632, 238.580], ["M9", 253.632, 240.580], ["M9", 253.632, 242.580],
  ["M9", 253.632, 244.580], ["M9", 253.632, 246.580], ["M9", 253.632, 248.580], ["M9", 253.632, 250.580],
  ["M9", 261.632, 236.580], ["M9", 261.632, 238.580], ["M9", 261.632, 240.580], ["M9", 261.632, 242.580],
  ["M9", 261.632, 244.580], ["M9", 261.632, 246.580], ["M9", 261.632, 248.580], ["M9", 261.632, 250.580],
  ["M9", 253.632, 316.580], ["M9", 253.632, 318.580], ["M9", 253.632, 320.580], ["M9", 253.632, 322.580],
  ["M9", 253.632, 324.580], ["M9", 253.632, 326.580], ["M9", 253.632, 328.580], ["M9", 253.632, 330.580],
  ["M9", 261.632, 316.580], ["M9", 261.632, 318.580], ["M9", 261.632, 320.580], ["M9", 261.632, 322.580],
  ["M9", 261.632, 324.580], ["M9", 261.632, 326.580], ["M9", 261.632, 328.580], ["M9", 261.632, 330.580],
]
sources.VSS = [
  ["M9", 9.632, 36.580], ["M9", 9.632, 38.580], ["M9", 9.632, 40.580], ["M9", 9.632, 42.580],
  ["M9", 9.632, 44.580], ["M9", 9.632, 46.580], ["M9", 9.632, 48.580], ["M9", 9.632, 50.580],
  ["M9", 17.632, 36.580], ["M9", 17.632, 38.580], ["M9", 17.632, 40.580], ["M9", 17.632, 42.580],
  ["M9", 17.632, 44.580], ["M9", 17.632, 46.580], ["M9", 17.632, 48.580], ["M9", 17.632, 50.580],
  ["M9", 9.632, 116.580], ["M9", 9.632, 118.580], ["M9", 9.632, 120.580], ["M9", 9.632, 122.580],
  ["M9", 9.632, 124.580], ["M9", 9.632, 126.580], ["M9", 9.632, 128.580], ["M9", 9.632, 130.580],
  ["M9", 17.632, 116.580], ["M9", 17.632, 118.580], ["M9", 17.632, 120.580], ["M9", 17.632, 122.580],
  ["M9", 17.632, 124.580], ["M9", 17.632, 126.580], ["M9", 17.632, 128.580], ["M9", 17.632, 130.580],
  ["M9", 9.632, 196.580], ["M9", 9.632, 198.580], ["M9", 9.632, 200.580], ["M9", 9.632, 202.580],
  ["M9", 9.632, 204.580], ["M9", 9.632, 206.580], ["M9", 9.632, 208.580], ["M9", 9.632, 210.580],
  ["M9", 17.632, 196.580], ["M9", 17.632, 198.580], ["M9", 17.632, 200.580], ["M9", 17.632, 202.580],
  ["M9", 17.632, 204.580], ["M9", 17.632, 206.580], ["M9", 17.632, 208.580], ["M9", 17.632, 210.580],
  ["M9", 9.632, 276.580], ["M9", 9.632, 278.580], ["M9", 9.632, 280.580], ["M9", 9.632, 282.580],
  ["M9", 9.632, 284.580], ["M9", 9.632, 286.580], ["M9", 9.632, 288.580], ["M9", 9.632, 290.580],
  ["M9", 17.632, 276.580], ["M9", 17.632, 278.580], ["M9", 17.632, 280.580], ["M9", 17.632, 282.580],
  ["M9", 17.632, 284.580], ["M9", 17.632, 286.580], ["M9", 17.632, 288.580], ["M9", 17.632, 290.580],
  ["M9", 9.632, 356.580], ["M9", 9.632, 358.580], ["M9", 9.632, 360.580], ["M9", 9.632, 362.580],
  ["M9", 9.632, 364.580], ["M9", 9.632, 366.580], ["M9", 9.632, 368.580], ["M9", 9.632, 370.580],
  ["M9", 17.632, 356.580], ["M9", 17.632, 358.580], ["M9", 17.632, 360.580], ["M9", 17.632, 362.580],
  ["M9", 17.632, 364.580], ["M9", 17.632, 366.580], ["M9", 17.632, 368.580], ["M9", 17.632, 370.580],
  ["M9", 49.632, 76.580], ["M9", 49.632, 78.580], ["M9", 49.632, 80.580], ["M9", 49.632, 82.580],
  ["M9", 49.632, 84.580], ["M9", 49.632, 86.580], ["M9", 49.632, 88.580], ["M9", 49.632, 90.580],
  ["M9", 57.632, 76.580], ["M9", 57.632, 78.580], ["M9", 57.632, 80.580], ["M9", 57.632, 82.580],
  ["M9", 57.632, 84.580], ["M9", 57.632, 86.580], ["M9", 57.632, 88.580], ["M9", 57.632, 90.580],
  ["M9", 49.632, 156.580], ["M9", 49.632, 158.580], ["M9", 49.632, 160.580], ["M9", 49.632, 162.580],
  ["M9", 49.632, 164.580], ["M9", 49.632, 166.580], ["M9", 49.632, 168.580], ["M9", 49.632, 170.580],
  ["M9", 57.632, 156.580], ["M9", 57.632, 158.580], ["M9", 57.632, 160.580], ["M9", 57.632, 162.580],
  ["M9", 57.632, 164.580], ["M9", 57.632, 166.580], ["M9", 57.632, 168.580], ["M9", 57.632, 170.580],
  ["M9", 49.632, 236.580], ["M9", 49.632, 238.580], ["M9", 49.632, 240.580], ["M9", 49.632, 242.580],
  ["M9", 49.632, 244.580], ["M9", 49.632, 246.580], ["M9", 49.632, 248.580], ["M9", 49.632, 250.580],
  ["M9", 57.632, 236.580], ["M9", 57.632, 238.580], ["M9", 57.632, 240.580], ["M9", 57.632, 242.580],
  ["M9", 57.632, 244.580], ["M9", 57.632, 246.580], ["M9", 57.632, 248.580], ["M9", 57.632, 250.580],
  ["M9", 49.632, 316.580], ["M9", 49.632, 318.580], ["M9", 49.632, 320.580], ["M9", 49.632, 322.580],
  ["M9", 49.632, 324.580], ["M9", 49.632, 326.580], ["M9", 49.632, 328.580], ["M9", 49.632, 330.580],
  ["M9", 57.632, 316.580], ["M9", 57.632, 318.580], ["M9", 57.632, 320.580], ["M9", 57.632, 322.580],
  ["M9", 57.632, 324.580], ["M9", 57.632, 326.580], ["M9", 57.632, 328.580], ["M9", 57.632, 330.580],
  ["M9", 89.632, 36.580], ["M9", 89.632, 38.580], ["M9", 89.632, 40.580], ["M9", 89.632, 42.580],
  ["M9", 89.632, 44.580], ["M9", 89.632, 46.580], ["M9", 89.632, 48.580], ["M9", 89.632, 50.580],
  ["M9", 97.632, 36.580], ["M9", 97.632, 38.580], ["M9", 97.632, 40.580], ["M9", 97.632, 42.580],
  ["M9", 97.632, 44.580], ["M9", 97.632, 46.580], ["M9", 97.632, 48.580], ["M9", 97.632, 50.580],
  ["M9", 89.632, 116.580], ["M9", 89.632, 118.580], ["M9", 89.632, 120.580], ["M9", 89.632, 122.580],
  ["M9", 89.632, 124.580], ["M9", 89.632, 126.580], ["M9", 89.632, 128.580], ["M9", 89.632, 130.580],
  ["M9", 97.632, 116.580], ["M9", 97.632, 118.580], ["M9", 97.632, 120.580], ["M9", 97.632, 122.580],
  ["M9", 97.632, 124.580], ["M9", 97.632, 126.580], ["M9", 97.632, 128.580], ["M9", 97.632, 130.580],
  ["M9", 89.632, 196.580], ["M9", 89.632, 198.580], ["M9", 89.632, 200.580], ["M9", 89.632, 202.580],
  ["M9", 89.632, 204.580], ["M9", 89.632, 206.580], ["M9", 89.632, 208.580], ["M9", 89.632, 210.580],
  ["M9", 97.632, 196.580], ["M9", 97.632, 198.580], ["M9", 97.632, 200.580], ["M9", 97.632, 202.580],
  ["M9", 97.632, 204.580], ["M9", 97.632, 206.580], ["M9", 97.632, 208.580], ["M9", 97.632, 210.580],
  ["M9", 89.632, 276.580], ["M9", 89.632, 278.580], ["M9", 89.632, 280.580], ["M9", 89.632, 282.580],
  ["M9", 89.632, 284.580], ["M9", 89.632, 286.580], ["M9", 89.632, 288.580], ["M9", 89.632, 290.580],
  ["M9", 97.632, 276.580], ["M9", 97.632, 278.580], ["M9", 97.632, 280.580], ["M9", 97.632, 282.580],
  ["M9", 97.632, 284.580], ["M9", 97.632, 286.580], ["M9", 97.632, 288.580], ["M9", 97.632, 290.580],
  ["M9", 89.632, 356.580], ["M9", 89.632, 358.580], ["M9", 89.632, 360.580], ["M9", 89.632, 362.580],
  ["M9", 89.632, 364.580], ["M9", 89.632, 366.580], ["M9", 89.632, 368.580], ["M9", 89.632, 370.580],
  ["M9", 97.632, 356.580], ["M9", 97.632, 358.580], ["M9", 97.632, 360.580], ["M9", 97.632, 362.580],
  ["M9", 97.632, 364.580], ["M9", 97.632, 366.580], ["M9", 97.632, 368.580], ["M9", 97.632, 370.580],
  ["M9", 129.632, 76.580], ["M9", 129.632, 78.580], ["M9", 129.632, 80.580], ["M9", 129.632, 82.580],
  ["M9", 129.632, 84.580], ["M9", 129.632, 86.580], ["M9", 129.632, 88.580], ["M9", 129.632, 90.580],
  ["M9", 137.632, 76.580], ["M9", 137.632, 78.580], ["M9", 137.632, 80.580], ["M9", 137.632, 82.580],
  ["M9", 137.632, 84.580], ["M9", 137.632, 86.580], ["M9", 137.632, 88.580], ["M9", 137.632, 90.580],
  ["M9", 129.632, 156.580], ["M9", 129.632, 158.580], ["M9", 129.632, 160.580], ["M9", 129.632, 162.580],
  ["M9", 129.632, 164.580], ["M9", 129.632, 166.580], ["M9", 129.632, 168.580], ["M9", 129.632, 170.580],
  ["M9", 137.632, 156.580], ["M9", 137.632, 158.580], ["M9", 137.632, 160.580], ["M9", 137.632, 162.580],
  ["M9", 137.632, 164.580], ["M9", 137.632, 166.580], ["M9", 137.632, 168.580], ["M9", 137.632, 170.580],
  ["M9", 129.632, 236.580], ["M9", 129.632, 238.580], ["M9", 129.632, 240.580], ["M9", 129.632, 242.580],
  ["M9", 129.632, 244.580], ["M9", 129.632, 246.580], ["M9", 129.632, 248.580], ["M9", 129.632, 250.580],
  ["M9", 137.632, 236.580], ["M9", 137.632, 238.580], ["M9", 137.632, 240.580], ["M9", 137.632, 242.580],
  ["M9", 137.632, 244.580], ["M9", 137.632, 246.580], ["M9", 137.632, 248.580], ["M9", 137.632, 250.580],
  ["M9", 129.632, 316.580], ["M9", 129.632, 318.580], ["M9", 129.632, 320.580], ["M9", 129.632, 322.580],
  ["M9", 129.632, 324.580], ["M9", 129.632, 326.580], ["M9", 129.632, 328.580], ["M9", 129.632, 330.580],
  ["M9", 137.632, 316.580], ["M9", 137.632, 318.580], ["M9", 137.632, 320.580], ["M9", 137.632, 322.580],
  ["M9", 137.632, 324.580], ["M9", 137.632, 326.580], ["M9", 137.632, 328.580], ["M9", 137.632, 330.580],
  ["M9", 169.632, 36.580], ["M9", 169.632, 38.580], ["M9", 169.632, 40.580], ["M9", 169.632, 42.580],
  ["M9", 169.632, 44.580], ["M9", 169.632, 46.580], ["M9", 169.632, 48.580], ["M9", 169.632, 50.580],
  ["M9", 177.632, 36.580], ["M9", 177.632, 38.580], ["M9", 177.632, 40.580], ["M9", 177.632, 42.580],
  ["M9", 177.632, 44.580], ["M9", 177.632, 46.580], ["M9", 177.632, 48.580], ["M9", 177.632, 50.580],
  ["M9", 169.632, 116.580], ["M9", 169.632, 118.580], ["M9", 169.632, 120.580], ["M9", 169.632, 122.580],
  ["M9", 169.632, 124.580], ["M9", 169.632, 126.580], ["M9", 169.632, 128.580], ["M9", 169.632, 130.580],
  ["M9", 177.632, 116.580], ["M9", 177.632, 118.580], ["M9", 177.632, 120.580], ["M9", 177.632, 122.580],
  ["M9", 177.632, 124.580], ["M9", 177.632, 126.580], ["M9", 177.632, 128.580], ["M9", 177.632, 130.580],
  ["M9", 169.632, 196.580], ["M9", 169.632, 198.580], ["M9", 169.632, 200.580], ["M9", 169.632, 202.580],
  ["M9", 169.632, 204.580], ["M9", 169.632, 206.580], ["M9", 169.632, 208.580], ["M9", 169.632, 210.580],
  ["M9", 177.632, 196.580], ["M9", 177.632, 198.580], ["M9", 177.632, 200.580], ["M9", 177.632, 202.580],
  ["M9", 177.632, 204.580], ["M9", 177.632, 206.580], ["M9", 177.632, 208.580], ["M9", 177.632, 210.580],
  ["M9", 169.632, 276.580], ["M9", 169.632, 278.580], ["M9", 169.632, 280.580], ["M9", 169.632, 282.580],
  ["M9", 169.632, 284.580], ["M9", 169.632, 286.580], ["M9", 169.632, 288.580], ["M9", 169.632, 290.580],
  ["M9", 177.632, 276.580], ["M9", 177.632, 278.580], ["M9", 177.632, 280.580], ["M9", 177.632, 282.580],
  ["M9", 177.632, 284.580], ["M9", 177.632, 286.580], ["M9", 177.632, 288.580], ["M9", 177.632, 290.580],
  ["M9", 169.632, 356.580], ["M9", 169.632, 358.580], ["M9", 169.632, 360.580], ["M9", 169.632, 362.580],
  ["M9", 169.632, 364.580], ["M9", 169.632, 366.580], ["M9", 169.632, 368.580], ["M9", 169.632, 370.580],
  ["M9", 177.632, 356.580], ["M9", 177.632, 358.580], ["M9", 177.632, 360.580], ["M9", 177.632, 362.580],
  ["M9", 177.632, 364.580], ["M9", 177.632, 366.580], ["M9", 177.632, 368.580], ["M9", 177.632, 370.580],
  ["M9", 209.632, 76.580], ["M9", 209.632, 78.580], ["M9", 209.632, 80.580], ["M9", 209.632, 82.580],
  ["M9", 209.632, 84.580], ["M9", 209.632, 86.580], ["M9", 209.632, 88.580], ["M9", 209.632, 90.580],
  ["M9", 217.632, 76.580], ["M9", 217.632, 78.580], ["M9", 217.632, 80.580], ["M9", 217.632, 82.580],
  ["M9", 217.632, 84.580], ["M9", 217.632, 86.580], ["M9", 217.632, 88.580], ["M9", 217.632, 90.580],
  ["M9", 209.632, 156.580], ["M9", 209.632, 158.580], ["M9", 209.632, 160.580], ["M9", 209.632, 162.580],
  ["M9", 209.632, 164.580], ["M9", 209.632, 166.580], ["M9", 209.632, 168.580], ["M9", 209.632, 170.580],
  ["M9", 217.632, 156.580], ["M9", 217.632, 158.580], ["M9", 217.632, 160.580], ["M9", 217.632, 162.580],
  ["M9", 217.632, 164.580], ["M9", 217.632, 166.580], ["M9", 217.632, 168.580], ["M9", 217.632, 170.580],
  ["M9", 209.632, 236.580], ["M9", 209.632, 238.580], ["M9", 209.632, 240.580], ["M9", 209.632, 242.580],
  ["M9", 209.632, 244.580], ["M9", 209.632, 246.580], ["M9", 209.632, 248.580], ["M9", 209.632, 250.580],
  ["M9", 217.632, 236.580], ["M9", 217.632, 238.580], ["M9", 217.632, 240.580], ["M9", 217.632, 242.580],
  ["M9", 217.632, 244.580], ["M9", 217.632, 246.580], ["M9", 217.632, 248.580], ["M9", 217.632, 250.580],
  ["M9", 209.632, 316.580], ["M9", 209.632, 318.580], ["M9", 209.632, 320.580], ["M9", 209.632, 322.580],
  ["M9", 209.632, 324.580], ["M9", 209.632, 326.580], ["M9", 209.632, 328.580], ["M9", 209.632, 330.580],
  ["M9", 217.632, 316.580], ["M9", 217.632, 318.580], ["M9", 217.632, 320.580], ["M9", 217.632, 322.580],
  ["M9", 217.632, 324.580], ["M9", 217.632, 326.580], ["M9", 217.632, 328.580], ["M9", 217.632, 330.580],
  ["M9", 249.632, 36.580], ["M9", 249.632, 38.580], ["M9", 249.632, 40.580], ["M9", 249.632, 42.580],
  ["M9", 249.632, 44.580], ["M9", 249.632, 46.580], ["M9", 249.632, 48.580], ["M9", 249.632, 50.580],
  ["M9", 257.632, 36.580], ["M9", 257.632, 38.580], ["M9", 257.632, 40.580], ["M9", 257.632, 42.580],
  ["M9", 257.632, 44.580], ["M9", 257.632, 46.580], ["M9", 257.632, 48.580], ["M9", 257.632, 50.580],
  ["M9", 249.632, 116.580], ["M9", 249.632, 118.580], ["M9", 249.632, 120.580], ["M9", 249.632, 122.580],
  ["M9", 249.632, 124.580], ["M9", 249.632, 126.580], ["M9", 249.632, 128.580], ["M9", 249.632, 130.580],
  ["M9", 257.632, 116.580], ["M9", 257.632, 118.580], ["M9", 257.632, 120.580], ["M9", 257.632, 122.580],
  ["M9", 257.632, 124.580], ["M9", 257.632, 126.580], ["M9", 257.632, 128.580], ["M9", 257.632, 130.580],
  ["M9", 249.632, 196.580], ["M9", 249.632, 198.580], ["M9", 249.632, 200.580], ["M9", 249.632, 202.580],
  ["M9", 249.632, 204.580], ["M9", 249.632, 206.580], ["M9", 249.632, 208.580], ["M9", 249.632, 210.580],
  ["M9", 257.632, 196.580], ["M9", 257.632, 198.580], ["M9", 257.632, 200.580], ["M9", 257.632, 202.580],
  ["M9", 257.632, 204.580], ["M9", 257.632, 206.580], ["M9", 257.632, 208.580], ["M9", 257.632, 210.580],
  ["M9", 249.632, 276.580], ["M9", 249.632, 278.580], ["M9", 249.632, 280.580], ["M9", 249.632, 282.580],
  ["M9", 249.632, 284.580], ["M9", 249.632, 286.580], ["M9", 249.632, 288.580], ["M9", 249.632, 290.580],
  ["M9", 257.632, 276.580], ["M9", 257.632, 278.580], ["M9", 257.632, 280.580], ["M9", 257.632, 282.580],
  ["M9", 257.632, 284.580], ["M9", 257.632, 286.580], ["M9", 257.632, 288.580], ["M9", 257.632, 290.580],
  ["M9", 249.632, 356.580], ["M9", 249.632, 358.580], ["M9", 249.632, 360.580], ["M9", 249.632, 362.580],
  ["M9", 249.632, 364.580], ["M9", 249.632, 366.580], ["M9", 249.632, 368.580], ["M9", 249.632, 370.580],
  ["M9", 257.632, 356.580], ["M9", 257.632, 358.580], ["M9", 257.632, 360.580], ["M9", 257.632, 362.580],
  ["M9", 257.632, 364.580], ["M9", 257.632, 366.580], ["M9", 257.632, 368.580], ["M9", 257.632, 370.580],
]
