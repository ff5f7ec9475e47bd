# ==========================================================================
# alunite_rc_bumps.toml
# Supply bumps of the top at release 1.0's outline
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
  ["M9", 13.632, 9.555], ["M9", 13.632, 11.325], ["M9", 13.632, 13.095], ["M9", 13.632, 14.865],
  ["M9", 13.632, 16.635], ["M9", 21.632, 9.555], ["M9", 21.632, 11.325], ["M9", 21.632, 13.095],
  ["M9", 21.632, 14.865], ["M9", 21.632, 16.635], ["M9", 13.632, 82.520], ["M9", 13.632, 84.520],
  ["M9", 13.632, 86.520], ["M9", 13.632, 88.520], ["M9", 13.632, 90.520], ["M9", 13.632, 92.520],
  ["M9", 13.632, 94.520], ["M9", 13.632, 96.520], ["M9", 21.632, 82.520], ["M9", 21.632, 84.520],
  ["M9", 21.632, 86.520], ["M9", 21.632, 88.520], ["M9", 21.632, 90.520], ["M9", 21.632, 92.520],
  ["M9", 21.632, 94.520], ["M9", 21.632, 96.520], ["M9", 13.632, 162.520], ["M9", 13.632, 164.520],
  ["M9", 13.632, 166.520], ["M9", 13.632, 168.520], ["M9", 13.632, 170.520], ["M9", 13.632, 172.520],
  ["M9", 13.632, 174.520], ["M9", 13.632, 176.520], ["M9", 21.632, 162.520], ["M9", 21.632, 164.520],
  ["M9", 21.632, 166.520], ["M9", 21.632, 168.520], ["M9", 21.632, 170.520], ["M9", 21.632, 172.520],
  ["M9", 21.632, 174.520], ["M9", 21.632, 176.520], ["M9", 13.632, 242.520], ["M9", 13.632, 244.520],
  ["M9", 13.632, 246.520], ["M9", 13.632, 248.520], ["M9", 13.632, 250.520], ["M9", 13.632, 252.520],
  ["M9", 13.632, 254.520], ["M9", 13.632, 256.520], ["M9", 21.632, 242.520], ["M9", 21.632, 244.520],
  ["M9", 21.632, 246.520], ["M9", 21.632, 248.520], ["M9", 21.632, 250.520], ["M9", 21.632, 252.520],
  ["M9", 21.632, 254.520], ["M9", 21.632, 256.520], ["M9", 13.632, 322.520], ["M9", 13.632, 324.520],
  ["M9", 13.632, 326.520], ["M9", 13.632, 328.520], ["M9", 13.632, 330.520], ["M9", 13.632, 332.520],
  ["M9", 13.632, 334.520], ["M9", 13.632, 336.520], ["M9", 21.632, 322.520], ["M9", 21.632, 324.520],
  ["M9", 21.632, 326.520], ["M9", 21.632, 328.520], ["M9", 21.632, 330.520], ["M9", 21.632, 332.520],
  ["M9", 21.632, 334.520], ["M9", 21.632, 336.520], ["M9", 13.632, 402.395], ["M9", 13.632, 404.145],
  ["M9", 13.632, 405.895], ["M9", 13.632, 407.645], ["M9", 13.632, 409.395], ["M9", 21.632, 402.395],
  ["M9", 21.632, 404.145], ["M9", 21.632, 405.895], ["M9", 21.632, 407.645], ["M9", 21.632, 409.395],
  ["M9", 53.632, 42.520], ["M9", 53.632, 44.520], ["M9", 53.632, 46.520], ["M9", 53.632, 48.520],
  ["M9", 53.632, 50.520], ["M9", 53.632, 52.520], ["M9", 53.632, 54.520], ["M9", 53.632, 56.520],
  ["M9", 61.632, 42.520], ["M9", 61.632, 44.520], ["M9", 61.632, 46.520], ["M9", 61.632, 48.520],
  ["M9", 61.632, 50.520], ["M9", 61.632, 52.520], ["M9", 61.632, 54.520], ["M9", 61.632, 56.520],
  ["M9", 53.632, 122.520], ["M9", 53.632, 124.520], ["M9", 53.632, 126.520], ["M9", 53.632, 128.520],
  ["M9", 53.632, 130.520], ["M9", 53.632, 132.520], ["M9", 53.632, 134.520], ["M9", 53.632, 136.520],
  ["M9", 61.632, 122.520], ["M9", 61.632, 124.520], ["M9", 61.632, 126.520], ["M9", 61.632, 128.520],
  ["M9", 61.632, 130.520], ["M9", 61.632, 132.520], ["M9", 61.632, 134.520], ["M9", 61.632, 136.520],
  ["M9", 53.632, 202.520], ["M9", 53.632, 204.520], ["M9", 53.632, 206.520], ["M9", 53.632, 208.520],
  ["M9", 53.632, 210.520], ["M9", 53.632, 212.520], ["M9", 53.632, 214.520], ["M9", 53.632, 216.520],
  ["M9", 61.632, 202.520], ["M9", 61.632, 204.520], ["M9", 61.632, 206.520], ["M9", 61.632, 208.520],
  ["M9", 61.632, 210.520], ["M9", 61.632, 212.520], ["M9", 61.632, 214.520], ["M9", 61.632, 216.520],
  ["M9", 53.632, 282.520], ["M9", 53.632, 284.520], ["M9", 53.632, 286.520], ["M9", 53.632, 288.520],
  ["M9", 53.632, 290.520], ["M9", 53.632, 292.520], ["M9", 53.632, 294.520], ["M9", 53.632, 296.520],
  ["M9", 61.632, 282.520], ["M9", 61.632, 284.520], ["M9", 61.632, 286.520], ["M9", 61.632, 288.520],
  ["M9", 61.632, 290.520], ["M9", 61.632, 292.520], ["M9", 61.632, 294.520], ["M9", 61.632, 296.520],
  ["M9", 53.632, 362.520], ["M9", 53.632, 364.520], ["M9", 53.632, 366.520], ["M9", 53.632, 368.520],
  ["M9", 53.632, 370.520], ["M9", 53.632, 372.520], ["M9", 53.632, 374.520], ["M9", 53.632, 376.520],
  ["M9", 61.632, 362.520], ["M9", 61.632, 364.520], ["M9", 61.632, 366.520], ["M9", 61.632, 368.520],
  ["M9", 61.632, 370.520], ["M9", 61.632, 372.520], ["M9", 61.632, 374.520], ["M9", 61.632, 376.520],
  ["M9", 93.632, 9.555], ["M9", 93.632, 11.325], ["M9", 93.632, 13.095], ["M9", 93.632, 14.865],
  ["M9", 93.632, 16.635], ["M9", 101.632, 9.555], ["M9", 101.632, 11.325], ["M9", 101.632, 13.095],
  ["M9", 101.632, 14.865], ["M9", 101.632, 16.635], ["M9", 93.632, 82.520], ["M9", 93.632, 84.520],
  ["M9", 93.632, 86.520], ["M9", 93.632, 88.520], ["M9", 93.632, 90.520], ["M9", 93.632, 92.520],
  ["M9", 93.632, 94.520], ["M9", 93.632, 96.520], ["M9", 101.632, 82.520], ["M9", 101.632, 84.520],
  ["M9", 101.632, 86.520], ["M9", 101.632, 88.520], ["M9", 101.632, 90.520], ["M9", 101.632, 92.520],
  ["M9", 101.632, 94.520], ["M9", 101.632, 96.520], ["M9", 93.632, 162.520], ["M9", 93.632, 164.520],
  ["M9", 93.632, 166.520], ["M9", 93.632, 168.520], ["M9", 93.632, 170.520], ["M9", 93.632, 172.520],
  ["M9", 93.632, 174.520], ["M9", 93.632, 176.520], ["M9", 101.632, 162.520], ["M9", 101.632, 164.520],
  ["M9", 101.632, 166.520], ["M9", 101.632, 168.520], ["M9", 101.632, 170.520], ["M9", 101.632, 172.520],
  ["M9", 101.632, 174.520], ["M9", 101.632, 176.520], ["M9", 93.632, 242.520], ["M9", 93.632, 244.520],
  ["M9", 93.632, 246.520], ["M9", 93.632, 248.520], ["M9", 93.632, 250.520], ["M9", 93.632, 252.520],
  ["M9", 93.632, 254.520], ["M9", 93.632, 256.520], ["M9", 101.632, 242.520], ["M9", 101.632, 244.520],
  ["M9", 101.632, 246.520], ["M9", 101.632, 248.520], ["M9", 101.632, 250.520], ["M9", 101.632, 252.520],
  ["M9", 101.632, 254.520], ["M9", 101.632, 256.520], ["M9", 93.632, 322.520], ["M9", 93.632, 324.520],
  ["M9", 93.632, 326.520], ["M9", 93.632, 328.520], ["M9", 93.632, 330.520], ["M9", 93.632, 332.520],
  ["M9", 93.632, 334.520], ["M9", 93.632, 336.520], ["M9", 101.632, 322.520], ["M9", 101.632, 324.520],
  ["M9", 101.632, 326.520], ["M9", 101.632, 328.520], ["M9", 101.632, 330.520], ["M9", 101.632, 332.520],
  ["M9", 101.632, 334.520], ["M9", 101.632, 336.520], ["M9", 93.632, 402.395], ["M9", 93.632, 404.145],
  ["M9", 93.632, 405.895], ["M9", 93.632, 407.645], ["M9", 93.632, 409.395], ["M9", 101.632, 402.395],
  ["M9", 101.632, 404.145], ["M9", 101.632, 405.895], ["M9", 101.632, 407.645], ["M9", 101.632, 409.395],
  ["M9", 133.632, 42.520], ["M9", 133.632, 44.520], ["M9", 133.632, 46.520], ["M9", 133.632, 48.520],
  ["M9", 133.632, 50.520], ["M9", 133.632, 52.520], ["M9", 133.632, 54.520], ["M9", 133.632, 56.520],
  ["M9", 141.632, 42.520], ["M9", 141.632, 44.520], ["M9", 141.632, 46.520], ["M9", 141.632, 48.520],
  ["M9", 141.632, 50.520], ["M9", 141.632, 52.520], ["M9", 141.632, 54.520], ["M9", 141.632, 56.520],
  ["M9", 133.632, 122.520], ["M9", 133.632, 124.520], ["M9", 133.632, 126.520], ["M9", 133.632, 128.520],
  ["M9", 133.632, 130.520], ["M9", 133.632, 132.520], ["M9", 133.632, 134.520], ["M9", 133.632, 136.520],
  ["M9", 141.632, 122.520], ["M9", 141.632, 124.520], ["M9", 141.632, 126.520], ["M9", 141.632, 128.520],
  ["M9", 141.632, 130.520], ["M9", 141.632, 132.520], ["M9", 141.632, 134.520], ["M9", 141.632, 136.520],
  ["M9", 133.632, 202.520], ["M9", 133.632, 204.520], ["M9", 133.632, 206.520], ["M9", 133.632, 208.520],
  ["M9", 133.632, 210.520], ["M9", 133.632, 212.520], ["M9", 133.632, 214.520], ["M9", 133.632, 216.520],
  ["M9", 141.632, 202.520], ["M9", 141.632, 204.520], ["M9", 141.632, 206.520], ["M9", 141.632, 208.520],
  ["M9", 141.632, 210.520], ["M9", 141.632, 212.520], ["M9", 141.632, 214.520], ["M9", 141.632, 216.520],
  ["M9", 133.632, 282.520], ["M9", 133.632, 284.520], ["M9", 133.632, 286.520], ["M9", 133.632, 288.520],
  ["M9", 133.632, 290.520], ["M9", 133.632, 292.520], ["M9", 133.632, 294.520], ["M9", 133.632, 296.520],
  ["M9", 141.632, 282.520], ["M9", 141.632, 284.520], ["M9", 141.632, 286.520], ["M9", 141.632, 288.520],
  ["M9", 141.632, 290.520], ["M9", 141.632, 292.520], ["M9", 141.632, 294.520], ["M9", 141.632, 296.520],
  ["M9", 133.632, 362.520], ["M9", 133.632, 364.520], ["M9", 133.632, 366.520], ["M9", 133.632, 368.520],
  ["M9", 133.632, 370.520], ["M9", 133.632, 372.520], ["M9", 133.632, 374.520], ["M9", 133.632, 376.520],
  ["M9", 141.632, 362.520], ["M9", 141.632, 364.520], ["M9", 141.632, 366.520], ["M9", 141.632, 368.520],
  ["M9", 141.632, 370.520], ["M9", 141.632, 372.520], ["M9", 141.632, 374.520], ["M9", 141.632, 376.520],
  ["M9", 173.632, 9.555], ["M9", 173.632, 11.325], ["M9", 173.632, 13.095], ["M9", 173.632, 14.865],
  ["M9", 173.632, 16.635], ["M9", 181.632, 9.555], ["M9", 181.632, 11.325], ["M9", 181.632, 13.095],
  ["M9", 181.632, 14.865], ["M9", 181.632, 16.635], ["M9", 173.632, 82.520], ["M9", 173.632, 84.520],
  ["M9", 173.632, 86.520], ["M9", 173.632, 88.520], ["M9", 173.632, 90.520], ["M9", 173.632, 92.520],
  ["M9", 173.632, 94.520], ["M9", 173.632, 96.520], ["M9", 181.632, 82.520], ["M9", 181.632, 84.520],
  ["M9", 181.632, 86.520], ["M9", 181.632, 88.520], ["M9", 181.632, 90.520], ["M9", 181.632, 92.520],
  ["M9", 181.632, 94.520], ["M9", 181.632, 96.520], ["M9", 173.632, 162.520], ["M9", 173.632, 164.520],
  ["M9", 173.632, 166.520], ["M9", 173.632, 168.520], ["M9", 173.632, 170.520], ["M9", 173.632, 172.520],
  ["M9", 173.632, 174.520], ["M9", 173.632, 176.520], ["M9", 181.632, 162.520], ["M9", 181.632, 164.520],
  ["M9", 181.632, 166.520], ["M9", 181.632, 168.520], ["M9", 181.632, 170.520], ["M9", 181.632, 172.520],
  ["M9", 181.632, 174.520], ["M9", 181.632, 176.520], ["M9", 173.632, 242.520], ["M9", 173.632, 244.520],
  ["M9", 173.632, 246.520], ["M9", 173.632, 248.520], ["M9", 173.632, 250.520], ["M9", 173.632, 252.520],
  ["M9", 173.632, 254.520], ["M9", 173.632, 256.520], ["M9", 181.632, 242.520], ["M9", 181.632, 244.520],
  ["M9", 181.632, 246.520], ["M9", 181.632, 248.520], ["M9", 181.632, 250.520], ["M9", 181.632, 252.520],
  ["M9", 181.632, 254.520], ["M9", 181.632, 256.520], ["M9", 173.632, 322.520], ["M9", 173.632, 324.520],
  ["M9", 173.632, 326.520], ["M9", 173.632, 328.520], ["M9", 173.632, 330.520], ["M9", 173.632, 332.520],
  ["M9", 173.632, 334.520], ["M9", 173.632, 336.520], ["M9", 181.632, 322.520], ["M9", 181.632, 324.520],
  ["M9", 181.632, 326.520], ["M9", 181.632, 328.520], ["M9", 181.632, 330.520], ["M9", 181.632, 332.520],
  ["M9", 181.632, 334.520], ["M9", 181.632, 336.520], ["M9", 173.632, 402.395], ["M9", 173.632, 404.145],
  ["M9", 173.632, 405.895], ["M9", 173.632, 407.645], ["M9", 173.632, 409.395], ["M9", 181.632, 402.395],
  ["M9", 181.632, 404.145], ["M9", 181.632, 405.895], ["M9", 181.632, 407.645], ["M9", 181.632, 409.395],
  ["M9", 213.632, 42.520], ["M9", 213.632, 44.520], ["M9", 213.632, 46.520], ["M9", 213.632, 48.520],
  ["M9", 213.632, 50.520], ["M9", 213.632, 52.520], ["M9", 213.632, 54.520], ["M9", 213.632, 56.520],
  ["M9", 221.632, 42.520], ["M9", 221.632, 44.520], ["M9", 221.632, 46.520], ["M9", 221.632, 48.520],
  ["M9", 221.632, 50.520], ["M9", 221.632, 52.520], ["M9", 221.632, 54.520], ["M9", 221.632, 56.520],
  ["M9", 213.632, 122.520], ["M9", 213.632, 124.520], ["M9", 213.632, 126.520], ["M9", 213.632, 128.520],
  ["M9", 213.632, 130.520], ["M9", 213.632, 132.520], ["M9", 213.632, 134.520], ["M9", 213.632, 136.520],
  ["M9", 221.632, 122.520], ["M9", 221.632, 124.520], ["M9", 221.632, 126.520], ["M9", 221.632, 128.520],
  ["M9", 221.632, 130.520], ["M9", 221.632, 132.520], ["M9", 221.632, 134.520], ["M9", 221.632, 136.520],
  ["M9", 213.632, 202.520], ["M9", 213.632, 204.520], ["M9", 213.632, 206.520], ["M9", 213.632, 208.520],
  ["M9", 213.632, 210.520], ["M9", 213.632, 212.520], ["M9", 213.632, 214.520], ["M9", 213.632, 216.520],
  ["M9", 221.632, 202.520], ["M9", 221.632, 204.520], ["M9", 221.632, 206.520], ["M9", 221.632, 208.520],
  ["M9", 221.632, 210.520], ["M9", 221.632, 212.520], ["M9", 221.632, 214.520], ["M9", 221.632, 216.520],
  ["M9", 213.632, 282.520], ["M9", 213.632, 284.520], ["M9", 213.632, 286.520], ["M9", 213.632, 288.520],
  ["M9", 213.632, 290.520], ["M9", 213.632, 292.520], ["M9", 213.632, 294.520], ["M9", 213.632, 296.520],
  ["M9", 221.632, 282.520], ["M9", 221.632, 284.520], ["M9", 221.632, 286.520], ["M9", 221.632, 288.520],
  ["M9", 221.632, 290.520], ["M9", 221.632, 292.520], ["M9", 221.632, 294.520], ["M9", 221.632, 296.520],
  ["M9", 213.632, 362.520], ["M9", 213.632, 364.520], ["M9", 213.632, 366.520], ["M9", 213.632, 368.520],
  ["M9", 213.632, 370.520], ["M9", 213.632, 372.520], ["M9", 213.632, 374.520], ["M9", 213.632, 376.520],
  ["M9", 221.632, 362.520], ["M9", 221.632, 364.520], ["M9", 221.632, 366.520], ["M9", 221.632, 368.520],
  ["M9", 221.632, 370.520], ["M9", 221.632, 372.520], ["M9", 221.632, 374.520], ["M9", 221.632, 376.520],
  ["M9", 253.632, 9.555], ["M9", 253.632, 11.325], ["M9", 253.632, 13.095], ["M9", 253.632, 14.865],
  ["M9", 253.632, 16.635], ["M9", 261.632, 9.555], ["M9", 261.632, 11.325], ["M9", 261.632, 13.095],
  ["M9", 261.632, 14.865], ["M9", 261.632, 16.635], ["M9", 253.632, 82.520], ["M9", 253.632, 84.520],
  ["M9", 253.632, 86.520], ["M9", 253.632, 88.520], ["M9", 253.632, 90.520], ["M9", 253.632, 92.520],
  ["M9", 253.632, 94.520], ["M9", 253.632, 96.520], ["M9", 261.632, 82.520], ["M9", 261.632, 84.520],
  ["M9", 261.632, 86.520], ["M9", 261.632, 88.520], ["M9", 261.632, 90.520], ["M9", 261.632, 92.520],
  ["M9", 261.632, 94.520], ["M9", 261.632, 96.520], ["M9", 253.632, 162.520], ["M9", 253.632, 164.520],
  ["M9", 253.632, 166.520], ["M9", 253.632, 168.520], ["M9", 253.632, 170.520], ["M9", 253.632, 172.520],
  ["M9", 253.632, 174.520], ["M9", 253.632, 176.520], ["M9", 261.632, 162.520], ["M9", 261.632, 164.520],
  ["M9", 261.632, 166.520], ["M9", 261.632, 168.520], ["M9", 261.632, 170.520], ["M9", 261.632, 172.520],
  ["M9", 261.632, 174.520], ["M9", 261.632, 176.520], ["M9", 253.632, 242.520], ["M9", 253.632, 244.520],
  ["M9", 253.632, 246.520], ["M9", 253.632, 248.520], ["M9", 253.632, 250.520], ["M9", 253.632, 252.520],
  ["M9", 253.632, 254.520], ["M9", 253.632, 256.520], ["M9", 261.632, 242.520], ["M9", 261.632, 244.520],
  ["M9", 261.632, 246.520], ["M9", 261.632, 248.520], ["M9", 261.632, 250.520], ["M9", 261.632, 252.520],
  ["M9", 261.632, 254.520], ["M9", 261.632, 256.520], ["M9", 253.632, 322.520], ["M9", 253.632, 324.520],
  ["M9", 253.632, 326.520], ["M9", 253.632, 328.520], ["M9", 253.632, 330.520], ["M9", 253.632, 332.520],
  ["M9", 253.632, 334.520], ["M9", 253.632, 336.520], ["M9", 261.632, 322.520], ["M9", 261.632, 324.520],
  ["M9", 261.632, 326.520], ["M9", 261.632, 328.520], ["M9", 261.632, 330.520], ["M9", 261.632, 332.520],
  ["M9", 261.632, 334.520], ["M9", 261.632, 336.520], ["M9", 253.632, 402.395], ["M9", 253.632, 404.145],
  ["M9", 253.632, 405.895], ["M9", 253.632, 407.645], ["M9", 253.632, 409.395], ["M9", 261.632, 402.395],
  ["M9", 261.632, 404.145], ["M9", 261.632, 405.895], ["M9", 261.632, 407.645], ["M9", 261.632, 409.395],
]
sources.VSS = [
  ["M9", 17.632, 42.520], ["M9", 17.632, 44.520], ["M9", 17.632, 46.520], ["M9", 17.632, 48.520],
  ["M9", 17.632, 50.520], ["M9", 17.632, 52.520], ["M9", 17.632, 54.520], ["M9", 17.632, 56.520],
  ["M9", 25.632, 42.520], ["M9", 25.632, 44.520], ["M9", 25.632, 46.520], ["M9", 25.632, 48.520],
  ["M9", 25.632, 50.520], ["M9", 25.632, 52.520], ["M9", 25.632, 54.520], ["M9", 25.632, 56.520],
  ["M9", 17.632, 122.520], ["M9", 17.632, 124.520], ["M9", 17.632, 126.520], ["M9", 17.632, 128.520],
  ["M9", 17.632, 130.520], ["M9", 17.632, 132.520], ["M9", 17.632, 134.520], ["M9", 17.632, 136.520],
  ["M9", 25.632, 122.520], ["M9", 25.632, 124.520], ["M9", 25.632, 126.520], ["M9", 25.632, 128.520],
  ["M9", 25.632, 130.520], ["M9", 25.632, 132.520], ["M9", 25.632, 134.520], ["M9", 25.632, 136.520],
  ["M9", 17.632, 202.520], ["M9", 17.632, 204.520], ["M9", 17.632, 206.520], ["M9", 17.632, 208.520],
  ["M9", 17.632, 210.520], ["M9", 17.632, 212.520], ["M9", 17.632, 214.520], ["M9", 17.632, 216.520],
  ["M9", 25.632, 202.520], ["M9", 25.632, 204.520], ["M9", 25.632, 206.520], ["M9", 25.632, 208.520],
  ["M9", 25.632, 210.520], ["M9", 25.632, 212.520], ["M9", 25.632, 214.520], ["M9", 25.632, 216.520],
  ["M9", 17.632, 282.520], ["M9", 17.632, 284.520], ["M9", 17.632, 286.520], ["M9", 17.632, 288.520],
  ["M9", 17.632, 290.520], ["M9", 17.632, 292.520], ["M9", 17.632, 294.520], ["M9", 17.632, 296.520],
  ["M9", 25.632, 282.520], ["M9", 25.632, 284.520], ["M9", 25.632, 286.520], ["M9", 25.632, 288.520],
  ["M9", 25.632, 290.520], ["M9", 25.632, 292.520], ["M9", 25.632, 294.520], ["M9", 25.632, 296.520],
  ["M9", 17.632, 362.520], ["M9", 17.632, 364.520], ["M9", 17.632, 366.520], ["M9", 17.632, 368.520],
  ["M9", 17.632, 370.520], ["M9", 17.632, 372.520], ["M9", 17.632, 374.520], ["M9", 17.632, 376.520],
  ["M9", 25.632, 362.520], ["M9", 25.632, 364.520], ["M9", 25.632, 366.520], ["M9", 25.632, 368.520],
  ["M9", 25.632, 370.520], ["M9", 25.632, 372.520], ["M9", 25.632, 374.520], ["M9", 25.632, 376.520],
  ["M9", 57.632, 5.588], ["M9", 57.632, 7.424], ["M9", 57.632, 9.259], ["M9", 57.632, 11.095],
  ["M9", 57.632, 12.931], ["M9", 57.632, 14.766], ["M9", 57.632, 16.602], ["M9", 65.632, 5.588],
  ["M9", 65.632, 7.424], ["M9", 65.632, 9.259], ["M9", 65.632, 11.095], ["M9", 65.632, 12.931],
  ["M9", 65.632, 14.766], ["M9", 65.632, 16.602], ["M9", 57.632, 82.520], ["M9", 57.632, 84.520],
  ["M9", 57.632, 86.520], ["M9", 57.632, 88.520], ["M9", 57.632, 90.520], ["M9", 57.632, 92.520],
  ["M9", 57.632, 94.520], ["M9", 57.632, 96.520], ["M9", 65.632, 82.520], ["M9", 65.632, 84.520],
  ["M9", 65.632, 86.520], ["M9", 65.632, 88.520], ["M9", 65.632, 90.520], ["M9", 65.632, 92.520],
  ["M9", 65.632, 94.520], ["M9", 65.632, 96.520], ["M9", 57.632, 162.520], ["M9", 57.632, 164.520],
  ["M9", 57.632, 166.520], ["M9", 57.632, 168.520], ["M9", 57.632, 170.520], ["M9", 57.632, 172.520],
  ["M9", 57.632, 174.520], ["M9", 57.632, 176.520], ["M9", 65.632, 162.520], ["M9", 65.632, 164.520],
  ["M9", 65.632, 166.520], ["M9", 65.632, 168.520], ["M9", 65.632, 170.520], ["M9", 65.632, 172.520],
  ["M9", 65.632, 174.520], ["M9", 65.632, 176.520], ["M9", 57.632, 242.520], ["M9", 57.632, 244.520],
  ["M9", 57.632, 246.520], ["M9", 57.632, 248.520], ["M9", 57.632, 250.520], ["M9", 57.632, 252.520],
  ["M9", 57.632, 254.520], ["M9", 57.632, 256.520], ["M9", 65.632, 242.520], ["M9", 65.632, 244.520],
  ["M9", 65.632, 246.520], ["M9", 65.632, 248.520], ["M9", 65.632, 250.520], ["M9", 65.632, 252.520],
  ["M9", 65.632, 254.520], ["M9", 65.632, 256.520], ["M9", 57.632, 322.520], ["M9", 57.632, 324.520],
  ["M9", 57.632, 326.520], ["M9", 57.632, 328.520], ["M9", 57.632, 330.520], ["M9", 57.632, 332.520],
  ["M9", 57.632, 334.520], ["M9", 57.632, 336.520], ["M9", 65.632, 322.520], ["M9", 65.632, 324.520],
  ["M9", 65.632, 326.520], ["M9", 65.632, 328.520], ["M9", 65.632, 330.520], ["M9", 65.632, 332.520],
  ["M9", 65.632, 334.520], ["M9", 65.632, 336.520], ["M9", 57.632, 402.431], ["M9", 57.632, 404.252],
  ["M9", 57.632, 406.074], ["M9", 57.632, 407.895], ["M9", 57.632, 409.716], ["M9", 57.632, 411.538],
  ["M9", 57.632, 413.359], ["M9", 65.632, 402.431], ["M9", 65.632, 404.252], ["M9", 65.632, 406.074],
  ["M9", 65.632, 407.895], ["M9", 65.632, 409.716], ["M9", 65.632, 411.538], ["M9", 65.632, 413.359],
  ["M9", 97.632, 42.520], ["M9", 97.632, 44.520], ["M9", 97.632, 46.520], ["M9", 97.632, 48.520],
  ["M9", 97.632, 50.520], ["M9", 97.632, 52.520], ["M9", 97.632, 54.520], ["M9", 97.632, 56.520],
  ["M9", 105.632, 42.520], ["M9", 105.632, 44.520], ["M9", 105.632, 46.520], ["M9", 105.632, 48.520],
  ["M9", 105.632, 50.520], ["M9", 105.632, 52.520], ["M9", 105.632, 54.520], ["M9", 105.632, 56.520],
  ["M9", 97.632, 122.520], ["M9", 97.632, 124.520], ["M9", 97.632, 126.520], ["M9", 97.632, 128.520],
  ["M9", 97.632, 130.520], ["M9", 97.632, 132.520], ["M9", 97.632, 134.520], ["M9", 97.632, 136.520],
  ["M9", 105.632, 122.520], ["M9", 105.632, 124.520], ["M9", 105.632, 126.520], ["M9", 105.632, 128.520],
  ["M9", 105.632, 130.520], ["M9", 105.632, 132.520], ["M9", 105.632, 134.520], ["M9", 105.632, 136.520],
  ["M9", 97.632, 202.520], ["M9", 97.632, 204.520], ["M9", 97.632, 206.520], ["M9", 97.632, 208.520],
  ["M9", 97.632, 210.520], ["M9", 97.632, 212.520], ["M9", 97.632, 214.520], ["M9", 97.632, 216.520],
  ["M9", 105.632, 202.520], ["M9", 105.632, 204.520], ["M9", 105.632, 206.520], ["M9", 105.632, 208.520],
  ["M9", 105.632, 210.520], ["M9", 105.632, 212.520], ["M9", 105.632, 214.520], ["M9", 105.632, 216.520],
  ["M9", 97.632, 282.520], ["M9", 97.632, 284.520], ["M9", 97.632, 286.520], ["M9", 97.632, 288.520],
  ["M9", 97.632, 290.520], ["M9", 97.632, 292.520], ["M9", 97.632, 294.520], ["M9", 97.632, 296.520],
  ["M9", 105.632, 282.520], ["M9", 105.632, 284.520], ["M9", 105.632, 286.520], ["M9", 105.632, 288.520],
  ["M9", 105.632, 290.520], ["M9", 105.632, 292.520], ["M9", 105.632, 294.520], ["M9", 105.632, 296.520],
  ["M9", 97.632, 362.520], ["M9", 97.632, 364.520], ["M9", 97.632, 366.520], ["M9", 97.632, 368.520],
  ["M9", 97.632, 370.520], ["M9", 97.632, 372.520], ["M9", 97.632, 374.520], ["M9", 97.632, 376.520],
  ["M9", 105.632, 362.520], ["M9", 105.632, 364.520], ["M9", 105.632, 366.520], ["M9", 105.632, 368.520],
  ["M9", 105.632, 370.520], ["M9", 105.632, 372.520], ["M9", 105.632, 374.520], ["M9", 105.632, 376.520],
  ["M9", 137.632, 5.588], ["M9", 137.632, 7.424], ["M9", 137.632, 9.259], ["M9", 137.632, 11.095],
  ["M9", 137.632, 12.931], ["M9", 137.632, 14.766], ["M9", 137.632, 16.602], ["M9", 145.632, 5.588],
  ["M9", 145.632, 7.424], ["M9", 145.632, 9.259], ["M9", 145.632, 11.095], ["M9", 145.632, 12.931],
  ["M9", 145.632, 14.766], ["M9", 145.632, 16.602], ["M9", 137.632, 82.520], ["M9", 137.632, 84.520],
  ["M9", 137.632, 86.520], ["M9", 137.632, 88.520], ["M9", 137.632, 90.520], ["M9", 137.632, 92.520],
  ["M9", 137.632, 94.520], ["M9", 137.632, 96.520], ["M9", 145.632, 82.520], ["M9", 145.632, 84.520],
  ["M9", 145.632, 86.520], ["M9", 145.632, 88.520], ["M9", 145.632, 90.520], ["M9", 145.632, 92.520],
  ["M9", 145.632, 94.520], ["M9", 145.632, 96.520], ["M9", 137.632, 162.520], ["M9", 137.632, 164.520],
  ["M9", 137.632, 166.520], ["M9", 137.632, 168.520], ["M9", 137.632, 170.520], ["M9", 137.632, 172.520],
  ["M9", 137.632, 174.520], ["M9", 137.632, 176.520], ["M9", 145.632, 162.520], ["M9", 145.632, 164.520],
  ["M9", 145.632, 166.520], ["M9", 145.632, 168.520], ["M9", 145.632, 170.520], ["M9", 145.632, 172.520],
  ["M9", 145.632, 174.520], ["M9", 145.632, 176.520], ["M9", 137.632, 242.520], ["M9", 137.632, 244.520],
  ["M9", 137.632, 246.520], ["M9", 137.632, 248.520], ["M9", 137.632, 250.520], ["M9", 137.632, 252.520],
  ["M9", 137.632, 254.520], ["M9", 137.632, 256.520], ["M9", 145.632, 242.520], ["M9", 145.632, 244.520],
  ["M9", 145.632, 246.520], ["M9", 145.632, 248.520], ["M9", 145.632, 250.520], ["M9", 145.632, 252.520],
  ["M9", 145.632, 254.520], ["M9", 145.632, 256.520], ["M9", 137.632, 322.520], ["M9", 137.632, 324.520],
  ["M9", 137.632, 326.520], ["M9", 137.632, 328.520], ["M9", 137.632, 330.520], ["M9", 137.632, 332.520],
  ["M9", 137.632, 334.520], ["M9", 137.632, 336.520], ["M9", 145.632, 322.520], ["M9", 145.632, 324.520],
  ["M9", 145.632, 326.520], ["M9", 145.632, 328.520], ["M9", 145.632, 330.520], ["M9", 145.632, 332.520],
  ["M9", 145.632, 334.520], ["M9", 145.632, 336.520], ["M9", 137.632, 402.431], ["M9", 137.632, 404.252],
  ["M9", 137.632, 406.074], ["M9", 137.632, 407.895], ["M9", 137.632, 409.716], ["M9", 137.632, 411.538],
  ["M9", 137.632, 413.359], ["M9", 145.632, 402.431], ["M9", 145.632, 404.252], ["M9", 145.632, 406.074],
  ["M9", 145.632, 407.895], ["M9", 145.632, 409.716], ["M9", 145.632, 411.538], ["M9", 145.632, 413.359],
  ["M9", 177.632, 42.520], ["M9", 177.632, 44.520], ["M9", 177.632, 46.520], ["M9", 177.632, 48.520],
  ["M9", 177.632, 50.520], ["M9", 177.632, 52.520], ["M9", 177.632, 54.520], ["M9", 177.632, 56.520],
  ["M9", 185.632, 42.520], ["M9", 185.632, 44.520], ["M9", 185.632, 46.520], ["M9", 185.632, 48.520],
  ["M9", 185.632, 50.520], ["M9", 185.632, 52.520], ["M9", 185.632, 54.520], ["M9", 185.632, 56.520],
  ["M9", 177.632, 122.520], ["M9", 177.632, 124.520], ["M9", 177.632, 126.520], ["M9", 177.632, 128.520],
  ["M9", 177.632, 130.520], ["M9", 177.632, 132.520], ["M9", 177.632, 134.520], ["M9", 177.632, 136.520],
  ["M9", 185.632, 122.520], ["M9", 185.632, 124.520], ["M9", 185.632, 126.520], ["M9", 185.632, 128.520],
  ["M9", 185.632, 130.520], ["M9", 185.632, 132.520], ["M9", 185.632, 134.520], ["M9", 185.632, 136.520],
  ["M9", 177.632, 202.520], ["M9", 177.632, 204.520], ["M9", 177.632, 206.520], ["M9", 177.632, 208.520],
  ["M9", 177.632, 210.520], ["M9", 177.632, 212.520], ["M9", 177.632, 214.520], ["M9", 177.632, 216.520],
  ["M9", 185.632, 202.520], ["M9", 185.632, 204.520], ["M9", 185.632, 206.520], ["M9", 185.632, 208.520],
  ["M9", 185.632, 210.520], ["M9", 185.632, 212.520], ["M9", 185.632, 214.520], ["M9", 185.632, 216.520],
  ["M9", 177.632, 282.520], ["M9", 177.632, 284.520], ["M9", 177.632, 286.520], ["M9", 177.632, 288.520],
  ["M9", 177.632, 290.520], ["M9", 177.632, 292.520], ["M9", 177.632, 294.520], ["M9", 177.632, 296.520],
  ["M9", 185.632, 282.520], ["M9", 185.632, 284.520], ["M9", 185.632, 286.520], ["M9", 185.632, 288.520],
  ["M9", 185.632, 290.520], ["M9", 185.632, 292.520], ["M9", 185.632, 294.520], ["M9", 185.632, 296.520],
  ["M9", 177.632, 362.520], ["M9", 177.632, 364.520], ["M9", 177.632, 366.520], ["M9", 177.632, 368.520],
  ["M9", 177.632, 370.520], ["M9", 177.632, 372.520], ["M9", 177.632, 374.520], ["M9", 177.632, 376.520],
  ["M9", 185.632, 362.520], ["M9", 185.632, 364.520], ["M9", 185.632, 366.520], ["M9", 185.632, 368.520],
  ["M9", 185.632, 370.520], ["M9", 185.632, 372.520], ["M9", 185.632, 374.520], ["M9", 185.632, 376.520],
  ["M9", 217.632, 5.588], ["M9", 217.632, 7.424], ["M9", 217.632, 9.259], ["M9", 217.632, 11.095],
  ["M9", 217.632, 12.931], ["M9", 217.632, 14.766], ["M9", 217.632, 16.602], ["M9", 225.632, 5.588],
  ["M9", 225.632, 7.424], ["M9", 225.632, 9.259], ["M9", 225.632, 11.095], ["M9", 225.632, 12.931],
  ["M9", 225.632, 14.766], ["M9", 225.632, 16.602], ["M9", 217.632, 82.520], ["M9", 217.632, 84.520],
  ["M9", 217.632, 86.520], ["M9", 217.632, 88.520], ["M9", 217.632, 90.520], ["M9", 217.632, 92.520],
  ["M9", 217.632, 94.520], ["M9", 217.632, 96.520], ["M9", 225.632, 82.520], ["M9", 225.632, 84.520],
  ["M9", 225.632, 86.520], ["M9", 225.632, 88.520], ["M9", 225.632, 90.520], ["M9", 225.632, 92.520],
  ["M9", 225.632, 94.520], ["M9", 225.632, 96.520], ["M9", 217.632, 162.520], ["M9", 217.632, 164.520],
  ["M9", 217.632, 166.520], ["M9", 217.632, 168.520], ["M9", 217.632, 170.520], ["M9", 217.632, 172.520],
  ["M9", 217.632, 174.520], ["M9", 217.632, 176.520], ["M9", 225.632, 162.520], ["M9", 225.632, 164.520],
  ["M9", 225.632, 166.520], ["M9", 225.632, 168.520], ["M9", 225.632, 170.520], ["M9", 225.632, 172.520],
  ["M9", 225.632, 174.520], ["M9", 225.632, 176.520], ["M9", 217.632, 242.520], ["M9", 217.632, 244.520],
  ["M9", 217.632, 246.520], ["M9", 217.632, 248.520], ["M9", 217.632, 250.520], ["M9", 217.632, 252.520],
  ["M9", 217.632, 254.520], ["M9", 217.632, 256.520], ["M9", 225.632, 242.520], ["M9", 225.632, 244.520],
  ["M9", 225.632, 246.520], ["M9", 225.632, 248.520], ["M9", 225.632, 250.520], ["M9", 225.632, 252.520],
  ["M9", 225.632, 254.520], ["M9", 225.632, 256.520], ["M9", 217.632, 322.520], ["M9", 217.632, 324.520],
  ["M9", 217.632, 326.520], ["M9", 217.632, 328.520], ["M9", 217.632, 330.520], ["M9", 217.632, 332.520],
  ["M9", 217.632, 334.520], ["M9", 217.632, 336.520], ["M9", 225.632, 322.520], ["M9", 225.632, 324.520],
  ["M9", 225.632, 326.520], ["M9", 225.632, 328.520], ["M9", 225.632, 330.520], ["M9", 225.632, 332.520],
  ["M9", 225.632, 334.520], ["M9", 225.632, 336.520], ["M9", 217.632, 402.431], ["M9", 217.632, 404.252],
  ["M9", 217.632, 406.074], ["M9", 217.632, 407.895], ["M9", 217.632, 409.716], ["M9", 217.632, 411.538],
  ["M9", 217.632, 413.359], ["M9", 225.632, 402.431], ["M9", 225.632, 404.252], ["M9", 225.632, 406.074],
  ["M9", 225.632, 407.895], ["M9", 225.632, 409.716], ["M9", 225.632, 411.538], ["M9", 225.632, 413.359],
  ["M9", 257.632, 42.520], ["M9", 257.632, 44.520], ["M9", 257.632, 46.520], ["M9", 257.632, 48.520],
  ["M9", 257.632, 50.520], ["M9", 257.632, 52.520], ["M9", 257.632, 54.520], ["M9", 257.632, 56.520],
  ["M9", 265.632, 42.520], ["M9", 265.632, 44.520], ["M9", 265.632, 46.520], ["M9", 265.632, 48.520],
  ["M9", 265.632, 50.520], ["M9", 265.632, 52.520], ["M9", 265.632, 54.520], ["M9", 265.632, 56.520],
  ["M9", 257.632, 122.520], ["M9", 257.632, 124.520], ["M9", 257.632, 126.520], ["M9", 257.632, 128.520],
  ["M9", 257.632, 130.520], ["M9", 257.632, 132.520], ["M9", 257.632, 134.520], ["M9", 257.632, 136.520],
  ["M9", 265.632, 122.520], ["M9", 265.632, 124.520], ["M9", 265.632, 126.520], ["M9", 265.632, 128.520],
  ["M9", 265.632, 130.520], ["M9", 265.632, 132.520], ["M9", 265.632, 134.520], ["M9", 265.632, 136.520],
  ["M9", 257.632, 202.520], ["M9", 257.632, 204.520], ["M9", 257.632, 206.520], ["M9", 257.632, 208.520],
  ["M9", 257.632, 210.520], ["M9", 257.632, 212.520], ["M9", 257.632, 214.520], ["M9", 257.632, 216.520],
  ["M9", 265.632, 202.520], ["M9", 265.632, 204.520], ["M9", 265.632, 206.520], ["M9", 265.632, 208.520],
  ["M9", 265.632, 210.520], ["M9", 265.632, 212.520], ["M9", 265.632, 214.520], ["M9", 265.632, 216.520],
  ["M9", 257.632, 282.520], ["M9", 257.632, 284.520], ["M9", 257.632, 286.520], ["M9", 257.632, 288.520],
  ["M9", 257.632, 290.520], ["M9", 257.632, 292.520], ["M9", 257.632, 294.520], ["M9", 257.632, 296.520],
  ["M9", 265.632, 282.520], ["M9", 265.632, 284.520], ["M9", 265.632, 286.520], ["M9", 265.632, 288.520],
  ["M9", 265.632, 290.520], ["M9", 265.632, 292.520], ["M9", 265.632, 294.520], ["M9", 265.632, 296.520],
  ["M9", 257.632, 362.520], ["M9", 257.632, 364.520], ["M9", 257.632, 366.520], ["M9", 257.632, 368.520],
  ["M9", 257.632, 370.520], ["M9", 257.632, 372.520], ["M9", 257.632, 374.520], ["M9", 257.632, 376.520],
  ["M9", 265.632, 362.520], ["M9", 265.632, 364.520], ["M9", 265.632, 366.520], ["M9", 265.632, 368.520],
  ["M9", 265.632, 370.520], ["M9", 265.632, 372.520], ["M9", 265.632, 374.520], ["M9", 265.632, 376.520],
]
