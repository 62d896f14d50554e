include = "signoff/ite_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ite_top/1_synth.v"
odb = "build/ite_top/final.odb"
gds = "build/ite_top/final.gds"

# POWER SOURCES
# Bumps at 21.6 um across the M9 straps (every strap of each rail) and 40 um along them, VSS rows
# 20 um from the VDD rows, 32 x 8 per rail. Each bump is a 10 um pad on its 1.6 um strap, fed at
# three points 4 um apart along the strap.
[power]
sources.VDD = [
  ["M9", 8.16, 16.0], ["M9", 8.16, 20.0], ["M9", 8.16, 24.0], ["M9", 29.76, 16.0], ["M9", 29.76, 20.0], ["M9", 29.76, 24.0],
  ["M9", 51.36, 16.0], ["M9", 51.36, 20.0], ["M9", 51.36, 24.0], ["M9", 72.96, 16.0], ["M9", 72.96, 20.0], ["M9", 72.96, 24.0],
  ["M9", 94.56, 16.0], ["M9", 94.56, 20.0], ["M9", 94.56, 24.0], ["M9", 116.16, 16.0], ["M9", 116.16, 20.0], ["M9", 116.16, 24.0],
  ["M9", 137.76, 16.0], ["M9", 137.76, 20.0], ["M9", 137.76, 24.0], ["M9", 159.36, 16.0], ["M9", 159.36, 20.0], ["M9", 159.36, 24.0],
  ["M9", 180.96, 16.0], ["M9", 180.96, 20.0], ["M9", 180.96, 24.0], ["M9", 202.56, 16.0], ["M9", 202.56, 20.0], ["M9", 202.56, 24.0],
  ["M9", 224.16, 16.0], ["M9", 224.16, 20.0], ["M9", 224.16, 24.0], ["M9", 245.76, 16.0], ["M9", 245.76, 20.0], ["M9", 245.76, 24.0],
  ["M9", 267.36, 16.0], ["M9", 267.36, 20.0], ["M9", 267.36, 24.0], ["M9", 288.96, 16.0], ["M9", 288.96, 20.0], ["M9", 288.96, 24.0],
  ["M9", 310.56, 16.0], ["M9", 310.56, 20.0], ["M9", 310.56, 24.0], ["M9", 332.16, 16.0], ["M9", 332.16, 20.0], ["M9", 332.16, 24.0],
  ["M9", 353.76, 16.0], ["M9", 353.76, 20.0], ["M9", 353.76, 24.0], ["M9", 375.36, 16.0], ["M9", 375.36, 20.0], ["M9", 375.36, 24.0],
  ["M9", 396.96, 16.0], ["M9", 396.96, 20.0], ["M9", 396.96, 24.0], ["M9", 418.56, 16.0], ["M9", 418.56, 20.0], ["M9", 418.56, 24.0],
  ["M9", 440.16, 16.0], ["M9", 440.16, 20.0], ["M9", 440.16, 24.0], ["M9", 461.76, 16.0], ["M9", 461.76, 20.0], ["M9", 461.76, 24.0],
  ["M9", 483.36, 16.0], ["M9", 483.36, 20.0], ["M9", 483.36, 24.0], ["M9", 504.96, 16.0], ["M9", 504.96, 20.0], ["M9", 504.96, 24.0],
  ["M9", 526.56, 16.0], ["M9", 526.56, 20.0], ["M9", 526.56, 24.0], ["M9", 548.16, 16.0], ["M9", 548.16, 20.0], ["M9", 548.16, 24.0],
  ["M9", 569.76, 16.0], ["M9", 569.76, 20.0], ["M9", 569.76, 24.0], ["M9", 591.36, 16.0], ["M9", 591.36, 20.0], ["M9", 591.36, 24.0],
  ["M9", 612.96, 16.0], ["M9", 612.96, 20.0], ["M9", 612.96, 24.0], ["M9", 634.56, 16.0], ["M9", 634.56, 20.0], ["M9", 634.56, 24.0],
  ["M9", 656.16, 16.0], ["M9", 656.16, 20.0], ["M9", 656.16, 24.0], ["M9", 677.76, 16.0], ["M9", 677.76, 20.0], ["M9", 677.76, 24.0],
  ["M9", 8.16, 56.0], ["M9", 8.16, 60.0], ["M9", 8.16, 64.0], ["M9", 29.76, 56.0], ["M9", 29.76, 60.0], ["M9", 29.76, 64.0],
  ["M9", 51.36, 56.0], ["M9", 51.36, 60.0], ["M9", 51.36, 64.0], ["M9", 72.96, 56.0], ["M9", 72.96, 60.0], ["M9", 72.96, 64.0],
  ["M9", 94.56, 56.0], ["M9", 94.56, 60.0], ["M9", 94.56, 64.0], ["M9", 116.16, 56.0], ["M9", 116.16, 60.0], ["M9", 116.16, 64.0],
  ["M9", 137.76, 56.0], ["M9", 137.76, 60.0], ["M9", 137.76, 64.0], ["M9", 159.36, 56.0], ["M9", 159.36, 60.0], ["M9", 159.36, 64.0],
  ["M9", 180.96, 56.0], ["M9", 180.96, 60.0], ["M9", 180.96, 64.0], ["M9", 202.56, 56.0], ["M9", 202.56, 60.0], ["M9", 202.56, 64.0],
  ["M9", 224.16, 56.0], ["M9", 224.16, 60.0], ["M9", 224.16, 64.0], ["M9", 245.76, 56.0], ["M9", 245.76, 60.0], ["M9", 245.76, 64.0],
  ["M9", 267.36, 56.0], ["M9", 267.36, 60.0], ["M9", 267.36, 64.0], ["M9", 288.96, 56.0], ["M9", 288.96, 60.0], ["M9", 288.96, 64.0],
  ["M9", 310.56, 56.0], ["M9", 310.56, 60.0], ["M9", 310.56, 64.0], ["M9", 332.16, 56.0], ["M9", 332.16, 60.0], ["M9", 332.16, 64.0],
  ["M9", 353.76, 56.0], ["M9", 353.76, 60.0], ["M9", 353.76, 64.0], ["M9", 375.36, 56.0], ["M9", 375.36, 60.0], ["M9", 375.36, 64.0],
  ["M9", 396.96, 56.0], ["M9", 396.96, 60.0], ["M9", 396.96, 64.0], ["M9", 418.56, 56.0], ["M9", 418.56, 60.0], ["M9", 418.56, 64.0],
  ["M9", 440.16, 56.0], ["M9", 440.16, 60.0], ["M9", 440.16, 64.0], ["M9", 461.76, 56.0], ["M9", 461.76, 60.0], ["M9", 461.76, 64.0],
  ["M9", 483.36, 56.0], ["M9", 483.36, 60.0], ["M9", 483.36, 64.0], ["M9", 504.96, 56.0], ["M9", 504.96, 60.0], ["M9", 504.96, 64.0],
  ["M9", 526.56, 56.0], ["M9", 526.56, 60.0], ["M9", 526.56, 64.0], ["M9", 548.16, 56.0], ["M9", 548.16, 60.0], ["M9", 548.16, 64.0],
  ["M9", 569.76, 56.0], ["M9", 569.76, 60.0], ["M9", 569.76, 64.0], ["M9", 591.36, 56.0], ["M9", 591.36, 60.0], ["M9", 591.36, 64.0],
  ["M9", 612.96, 56.0], ["M9", 612.96, 60.0], ["M9", 612.96, 64.0], ["M9", 634.56, 56.0], ["M9", 634.56, 60.0], ["M9", 634.56, 64.0],
  ["M9", 656.16, 56.0], ["M9", 656.16, 60.0], ["M9", 656.16, 64.0], ["M9", 677.76, 56.0], ["M9", 677.76, 60.0], ["M9", 677.76, 64.0],
  ["M9", 8.16, 96.0], ["M9", 8.16, 100.0], ["M9", 8.16, 104.0], ["M9", 29.76, 96.0], ["M9", 29.76, 100.0], ["M9", 29.76, 104.0],
  ["M9", 51.36, 96.0], ["M9", 51.36, 100.0], ["M9", 51.36, 104.0], ["M9", 72.96, 96.0], ["M9", 72.96, 100.0], ["M9", 72.96, 104.0],
  ["M9", 94.56, 96.0], ["M9", 94.56, 100.0], ["M9", 94.56, 104.0], ["M9", 116.16, 96.0], ["M9", 116.16, 100.0], ["M9", 116.16, 104.0],
  ["M9", 137.76, 96.0], ["M9", 137.76, 100.0], ["M9", 137.76, 104.0], ["M9", 159.36, 96.0], ["M9", 159.36, 100.0], ["M9", 159.36, 104.0],
  ["M9", 180.96, 96.0], ["M9", 180.96, 100.0], ["M9", 180.96, 104.0], ["M9", 202.56, 96.0], ["M9", 202.56, 100.0], ["M9", 202.56, 104.0],
  ["M9", 224.16, 96.0], ["M9", 224.16, 100.0], ["M9", 224.16, 104.0], ["M9", 245.76, 96.0], ["M9", 245.76, 100.0], ["M9", 245.76, 104.0],
  ["M9", 267.36, 96.0], ["M9", 267.36, 100.0], ["M9", 267.36, 104.0], ["M9", 288.96, 96.0], ["M9", 288.96, 100.0], ["M9", 288.96, 104.0],
  ["M9", 310.56, 96.0], ["M9", 310.56, 100.0], ["M9", 310.56, 104.0], ["M9", 332.16, 96.0], ["M9", 332.16, 100.0], ["M9", 332.16, 104.0],
  ["M9", 353.76, 96.0], ["M9", 353.76, 100.0], ["M9", 353.76, 104.0], ["M9", 375.36, 96.0], ["M9", 375.36, 100.0], ["M9", 375.36, 104.0],
  ["M9", 396.96, 96.0], ["M9", 396.96, 100.0], ["M9", 396.96, 104.0], ["M9", 418.56, 96.0], ["M9", 418.56, 100.0], ["M9", 418.56, 104.0],
  ["M9", 440.16, 96.0], ["M9", 440.16, 100.0], ["M9", 440.16, 104.0], ["M9", 461.76, 96.0], ["M9", 461.76, 100.0], ["M9", 461.76, 104.0],
  ["M9", 483.36, 96.0], ["M9", 483.36, 100.0], ["M9", 483.36, 104.0], ["M9", 504.96, 96.0], ["M9", 504.96, 100.0], ["M9", 504.96, 104.0],
  ["M9", 526.56, 96.0], ["M9", 526.56, 100.0], ["M9", 526.56, 104.0], ["M9", 548.16, 96.0], ["M9", 548.16, 100.0], ["M9", 548.16, 104.0],
  ["M9", 569.76, 96.0], ["M9", 569.76, 100.0], ["M9", 569.76, 104.0], ["M9", 591.36, 96.0], ["M9", 591.36, 100.0], ["M9", 591.36, 104.0],
  ["M9", 612.96, 96.0], ["M9", 612.96, 100.0], ["M9", 612.96, 104.0], ["M9", 634.56, 96.0], ["M9", 634.56, 100.0], ["M9", 634.56, 104.0],
  ["M9", 656.16, 96.0], ["M9", 656.16, 100.0], ["M9", 656.16, 104.0], ["M9", 677.76, 96.0], ["M9", 677.76, 100.0], ["M9", 677.76, 104.0],
  ["M9", 8.16, 136.0], ["M9", 8.16, 140.0], ["M9", 8.16, 144.0], ["M9", 29.76, 136.0], ["M9", 29.76, 140.0], ["M9", 29.76, 144.0],
  ["M9", 51.36, 136.0], ["M9", 51.36, 140.0], ["M9", 51.36, 144.0], ["M9", 72.96, 136.0], ["M9", 72.96, 140.0], ["M9", 72.96, 144.0],
  ["M9", 94.56, 136.0], ["M9", 94.56, 140.0], ["M9", 94.56, 144.0], ["M9", 116.16, 136.0], ["M9", 116.16, 140.0], ["M9", 116.16, 144.0],
  ["M9", 137.76, 136.0], ["M9", 137.76, 140.0], ["M9", 137.76, 144.0], ["M9", 159.36, 136.0], ["M9", 159.36, 140.0], ["M9", 159.36, 144.0],
  ["M9", 180.96, 136.0], ["M9", 180.96, 140.0], ["M9", 180.96, 144.0], ["M9", 202.56, 136.0], ["M9", 202.56, 140.0], ["M9", 202.56, 144.0],
  ["M9", 224.16, 136.0], ["M9", 224.16, 140.0], ["M9", 224.16, 144.0], ["M9", 245.76, 136.0], ["M9", 245.76, 140.0], ["M9", 245.76, 144.0],
  ["M9", 267.36, 136.0], ["M9", 267.36, 140.0], ["M9", 267.36, 144.0], ["M9", 288.96, 136.0], ["M9", 288.96, 140.0], ["M9", 288.96, 144.0],
  ["M9", 310.56, 136.0], ["M9", 310.56, 140.0], ["M9", 310.56, 144.0], ["M9", 332.16, 136.0], ["M9", 332.16, 140.0], ["M9", 332.16, 144.0],
  ["M9", 353.76, 136.0], ["M9", 353.76, 140.0], ["M9", 353.76, 144.0], ["M9", 375.36, 136.0], ["M9", 375.36, 140.0], ["M9", 375.36, 144.0],
  ["M9", 396.96, 136.0], ["M9", 396.96, 140.0], ["M9", 396.96, 144.0], ["M9", 418.56, 136.0], ["M9", 418.56, 140.0], ["M9", 418.56, 144.0],
  ["M9", 440.16, 136.0], ["M9", 440.16, 140.0], ["M9", 440.16, 144.0], ["M9", 461.76, 136.0], ["M9", 461.76, 140.0], ["M9", 461.76, 144.0],
  ["M9", 483.36, 136.0], ["M9", 483.36, 140.0], ["M9", 483.36, 144.0], ["M9", 504.96, 136.0], ["M9", 504.96, 140.0], ["M9", 504.96, 144.0],
  ["M9", 526.56, 136.0], ["M9", 526.56, 140.0], ["M9", 526.56, 144.0], ["M9", 548.16, 136.0], ["M9", 548.16, 140.0], ["M9", 548.16, 144.0],
  ["M9", 569.76, 136.0], ["M9", 569.76, 140.0], ["M9", 569.76, 144.0], ["M9", 591.36, 136.0], ["M9", 591.36, 140.0], ["M9", 591.36, 144.0],
  ["M9", 612.96, 136.0], ["M9", 612.96, 140.0], ["M9", 612.96, 144.0], ["M9", 634.56, 136.0], ["M9", 634.56, 140.0], ["M9", 634.56, 144.0],
  ["M9", 656.16, 136.0], ["M9", 656.16, 140.0], ["M9", 656.16, 144.0], ["M9", 677.76, 136.0], ["M9", 677.76, 140.0], ["M9", 677.76, 144.0],
  ["M9", 8.16, 176.0], ["M9", 8.16, 180.0], ["M9", 8.16, 184.0], ["M9", 29.76, 176.0], ["M9", 29.76, 180.0], ["M9", 29.76, 184.0],
  ["M9", 51.36, 176.0], ["M9", 51.36, 180.0], ["M9", 51.36, 184.0], ["M9", 72.96, 176.0], ["M9", 72.96, 180.0], ["M9", 72.96, 184.0],
  ["M9", 94.56, 176.0], ["M9", 94.56, 180.0], ["M9", 94.56, 184.0], ["M9", 116.16, 176.0], ["M9", 116.16, 180.0], ["M9", 116.16, 184.0],
  ["M9", 137.76, 176.0], ["M9", 137.76, 180.0], ["M9", 137.76, 184.0], ["M9", 159.36, 176.0], ["M9", 159.36, 180.0], ["M9", 159.36, 184.0],
  ["M9", 180.96, 176.0], ["M9", 180.96, 180.0], ["M9", 180.96, 184.0], ["M9", 202.56, 176.0], ["M9", 202.56, 180.0], ["M9", 202.56, 184.0],
  ["M9", 224.16, 176.0], ["M9", 224.16, 180.0], ["M9", 224.16, 184.0], ["M9", 245.76, 176.0], ["M9", 245.76, 180.0], ["M9", 245.76, 184.0],
  ["M9", 267.36, 176.0], ["M9", 267.36, 180.0], ["M9", 267.36, 184.0], ["M9", 288.96, 176.0], ["M9", 288.96, 180.0], ["M9", 288.96, 184.0],
  ["M9", 310.56, 176.0], ["M9", 310.56, 180.0], ["M9", 310.56, 184.0], ["M9", 332.16, 176.0], ["M9", 332.16, 180.0], ["M9", 332.16, 184.0],
  ["M9", 353.76, 176.0], ["M9", 353.76, 180.0], ["M9", 353.76, 184.0], ["M9", 375.36, 176.0], ["M9", 375.36, 180.0], ["M9", 375.36, 184.0],
  ["M9", 396.96, 176.0], ["M9", 396.96, 180.0], ["M9", 396.96, 184.0], ["M9", 418.56, 176.0], ["M9", 418.56, 180.0], ["M9", 418.56, 184.0],
  ["M9", 440.16, 176.0], ["M9", 440.16, 180.0], ["M9", 440.16, 184.0], ["M9", 461.76, 176.0], ["M9", 461.76, 180.0], ["M9", 461.76, 184.0],
  ["M9", 483.36, 176.0], ["M9", 483.36, 180.0], ["M9", 483.36, 184.0], ["M9", 504.96, 176.0], ["M9", 504.96, 180.0], ["M9", 504.96, 184.0],
  ["M9", 526.56, 176.0], ["M9", 526.56, 180.0], ["M9", 526.56, 184.0], ["M9", 548.16, 176.0], ["M9", 548.16, 180.0], ["M9", 548.16, 184.0],
  ["M9", 569.76, 176.0], ["M9", 569.76, 180.0], ["M9", 569.76, 184.0], ["M9", 591.36, 176.0], ["M9", 591.36, 180.0], ["M9", 591.36, 184.0],
  ["M9", 612.96, 176.0], ["M9", 612.96, 180.0], ["M9", 612.96, 184.0], ["M9", 634.56, 176.0], ["M9", 634.56, 180.0], ["M9", 634.56, 184.0],
  ["M9", 656.16, 176.0], ["M9", 656.16, 180.0], ["M9", 656.16, 184.0], ["M9", 677.76, 176.0], ["M9", 677.76, 180.0], ["M9", 677.76, 184.0],
  ["M9", 8.16, 216.0], ["M9", 8.16, 220.0], ["M9", 8.16, 224.0], ["M9", 29.76, 216.0], ["M9", 29.76, 220.0], ["M9", 29.76, 224.0],
  ["M9", 51.36, 216.0], ["M9", 51.36, 220.0], ["M9", 51.36, 224.0], ["M9", 72.96, 216.0], ["M9", 72.96, 220.0], ["M9", 72.96, 224.0],
  ["M9", 94.56, 216.0], ["M9", 94.56, 220.0], ["M9", 94.56, 224.0], ["M9", 116.16, 216.0], ["M9", 116.16, 220.0], ["M9", 116.16, 224.0],
  ["M9", 137.76, 216.0], ["M9", 137.76, 220.0], ["M9", 137.76, 224.0], ["M9", 159.36, 216.0], ["M9", 159.36, 220.0], ["M9", 159.36, 224.0],
  ["M9", 180.96, 216.0], ["M9", 180.96, 220.0], ["M9", 180.96, 224.0], ["M9", 202.56, 216.0], ["M9", 202.56, 220.0], ["M9", 202.56, 224.0],
  ["M9", 224.16, 216.0], ["M9", 224.16, 220.0], ["M9", 224.16, 224.0], ["M9", 245.76, 216.0], ["M9", 245.76, 220.0], ["M9", 245.76, 224.0],
  ["M9", 267.36, 216.0], ["M9", 267.36, 220.0], ["M9", 267.36, 224.0], ["M9", 288.96, 216.0], ["M9", 288.96, 220.0], ["M9", 288.96, 224.0],
  ["M9", 310.56, 216.0], ["M9", 310.56, 220.0], ["M9", 310.56, 224.0], ["M9", 332.16, 216.0], ["M9", 332.16, 220.0], ["M9", 332.16, 224.0],
  ["M9", 353.76, 216.0], ["M9", 353.76, 220.0], ["M9", 353.76, 224.0], ["M9", 375.36, 216.0], ["M9", 375.36, 220.0], ["M9", 375.36, 224.0],
  ["M9", 396.96, 216.0], ["M9", 396.96, 220.0], ["M9", 396.96, 224.0], ["M9", 418.56, 216.0], ["M9", 418.56, 220.0], ["M9", 418.56, 224.0],
  ["M9", 440.16, 216.0], ["M9", 440.16, 220.0], ["M9", 440.16, 224.0], ["M9", 461.76, 216.0], ["M9", 461.76, 220.0], ["M9", 461.76, 224.0],
  ["M9", 483.36, 216.0], ["M9", 483.36, 220.0], ["M9", 483.36, 224.0], ["M9", 504.96, 216.0], ["M9", 504.96, 220.0], ["M9", 504.96, 224.0],
  ["M9", 526.56, 216.0], ["M9", 526.56, 220.0], ["M9", 526.56, 224.0], ["M9", 548.16, 216.0], ["M9", 548.16, 220.0], ["M9", 548.16, 224.0],
  ["M9", 569.76, 216.0], ["M9", 569.76, 220.0], ["M9", 569.76, 224.0], ["M9", 591.36, 216.0], ["M9", 591.36, 220.0], ["M9", 591.36, 224.0],
  ["M9", 612.96, 216.0], ["M9", 612.96, 220.0], ["M9", 612.96, 224.0], ["M9", 634.56, 216.0], ["M9", 634.56, 220.0], ["M9", 634.56, 224.0],
  ["M9", 656.16, 216.0], ["M9", 656.16, 220.0], ["M9", 656.16, 224.0], ["M9", 677.76, 216.0], ["M9", 677.76, 220.0], ["M9", 677.76, 224.0],
  ["M9", 8.16, 256.0], ["M9", 8.16, 260.0], ["M9", 8.16, 264.0], ["M9", 29.76, 256.0], ["M9", 29.76, 260.0], ["M9", 29.76, 264.0],
  ["M9", 51.36, 256.0], ["M9", 51.36, 260.0], ["M9", 51.36, 264.0], ["M9", 72.96, 256.0], ["M9", 72.96, 260.0], ["M9", 72.96, 264.0],
  ["M9", 94.56, 256.0], ["M9", 94.56, 260.0], ["M9", 94.56, 264.0], ["M9", 116.16, 256.0], ["M9", 116.16, 260.0], ["M9", 116.16, 264.0],
  ["M9", 137.76, 256.0], ["M9", 137.76, 260.0], ["M9", 137.76, 264.0], ["M9", 159.36, 256.0], ["M9", 159.36, 260.0], ["M9", 159.36, 264.0],
  ["M9", 180.96, 256.0], ["M9", 180.96, 260.0], ["M9", 180.96, 264.0], ["M9", 202.56, 256.0], ["M9", 202.56, 260.0], ["M9", 202.56, 264.0],
  ["M9", 224.16, 256.0], ["M9", 224.16, 260.0], ["M9", 224.16, 264.0], ["M9", 245.76, 256.0], ["M9", 245.76, 260.0], ["M9", 245.76, 264.0],
  ["M9", 267.36, 256.0], ["M9", 267.36, 260.0], ["M9", 267.36, 264.0], ["M9", 288.96, 256.0], ["M9", 288.96, 260.0], ["M9", 288.96, 264.0],
  ["M9", 310.56, 256.0], ["M9", 310.56, 260.0], ["M9", 310.56, 264.0], ["M9", 332.16, 256.0], ["M9", 332.16, 260.0], ["M9", 332.16, 264.0],
  ["M9", 353.76, 256.0], ["M9", 353.76, 260.0], ["M9", 353.76, 264.0], ["M9", 375.36, 256.0], ["M9", 375.36, 260.0], ["M9", 375.36, 264.0],
  ["M9", 396.96, 256.0], ["M9", 396.96, 260.0], ["M9", 396.96, 264.0], ["M9", 418.56, 256.0], ["M9", 418.56, 260.0], ["M9", 418.56, 264.0],
  ["M9", 440.16, 256.0], ["M9", 440.16, 260.0], ["M9", 440.16, 264.0], ["M9", 461.76, 256.0], ["M9", 461.76, 260.0], ["M9", 461.76, 264.0],
  ["M9", 483.36, 256.0], ["M9", 483.36, 260.0], ["M9", 483.36, 264.0], ["M9", 504.96, 256.0], ["M9", 504.96, 260.0], ["M9", 504.96, 264.0],
  ["M9", 526.56, 256.0], ["M9", 526.56, 260.0], ["M9", 526.56, 264.0], ["M9", 548.16, 256.0], ["M9", 548.16, 260.0], ["M9", 548.16, 264.0],
  ["M9", 569.76, 256.0], ["M9", 569.76, 260.0], ["M9", 569.76, 264.0], ["M9", 591.36, 256.0], ["M9", 591.36, 260.0], ["M9", 591.36, 264.0],
  ["M9", 612.96, 256.0], ["M9", 612.96, 260.0], ["M9", 612.96, 264.0], ["M9", 634.56, 256.0], ["M9", 634.56, 260.0], ["M9", 634.56, 264.0],
  ["M9", 656.16, 256.0], ["M9", 656.16, 260.0], ["M9", 656.16, 264.0], ["M9", 677.76, 256.0], ["M9", 677.76, 260.0], ["M9", 677.76, 264.0],
  ["M9", 8.16, 296.0], ["M9", 8.16, 300.0], ["M9", 8.16, 304.0], ["M9", 29.76, 296.0], ["M9", 29.76, 300.0], ["M9", 29.76, 304.0],
  ["M9", 51.36, 296.0], ["M9", 51.36, 300.0], ["M9", 51.36, 304.0], ["M9", 72.96, 296.0], ["M9", 72.96, 300.0], ["M9", 72.96, 304.0],
  ["M9", 94.56, 296.0], ["M9", 94.56, 300.0], ["M9", 94.56, 304.0], ["M9", 116.16, 296.0], ["M9", 116.16, 300.0], ["M9", 116.16, 304.0],
  ["M9", 137.76, 296.0], ["M9", 137.76, 300.0], ["M9", 137.76, 304.0], ["M9", 159.36, 296.0], ["M9", 159.36, 300.0], ["M9", 159.36, 304.0],
  ["M9", 180.96, 296.0], ["M9", 180.96, 300.0], ["M9", 180.96, 304.0], ["M9", 202.56, 296.0], ["M9", 202.56, 300.0], ["M9", 202.56, 304.0],
  ["M9", 224.16, 296.0], ["M9", 224.16, 300.0], ["M9", 224.16, 304.0], ["M9", 245.76, 296.0], ["M9", 245.76, 300.0], ["M9", 245.76, 304.0],
  ["M9", 267.36, 296.0], ["M9", 267.36, 300.0], ["M9", 267.36, 304.0], ["M9", 288.96, 296.0], ["M9", 288.96, 300.0], ["M9", 288.96, 304.0],
  ["M9", 310.56, 296.0], ["M9", 310.56, 300.0], ["M9", 310.56, 304.0], ["M9", 332.16, 296.0], ["M9", 332.16, 300.0], ["M9", 332.16, 304.0],
  ["M9", 353.76, 296.0], ["M9", 353.76, 300.0], ["M9", 353.76, 304.0], ["M9", 375.36, 296.0], ["M9", 375.36, 300.0], ["M9", 375.36, 304.0],
  ["M9", 396.96, 296.0], ["M9", 396.96, 300.0], ["M9", 396.96, 304.0], ["M9", 418.56, 296.0], ["M9", 418.56, 300.0], ["M9", 418.56, 304.0],
  ["M9", 440.16, 296.0], ["M9", 440.16, 300.0], ["M9", 440.16, 304.0], ["M9", 461.76, 296.0], ["M9", 461.76, 300.0], ["M9", 461.76, 304.0],
  ["M9", 483.36, 296.0], ["M9", 483.36, 300.0], ["M9", 483.36, 304.0], ["M9", 504.96, 296.0], ["M9", 504.96, 300.0], ["M9", 504.96, 304.0],
  ["M9", 526.56, 296.0], ["M9", 526.56, 300.0], ["M9", 526.56, 304.0], ["M9", 548.16, 296.0], ["M9", 548.16, 300.0], ["M9", 548.16, 304.0],
  ["M9", 569.76, 296.0], ["M9", 569.76, 300.0], ["M9", 569.76, 304.0], ["M9", 591.36, 296.0], ["M9", 591.36, 300.0], ["M9", 591.36, 304.0],
  ["M9", 612.96, 296.0], ["M9", 612.96, 300.0], ["M9", 612.96, 304.0], ["M9", 634.56, 296.0], ["M9", 634.56, 300.0], ["M9", 634.56, 304.0],
  ["M9", 656.16, 296.0], ["M9", 656.16, 300.0], ["M9", 656.16, 304.0], ["M9", 677.76, 296.0], ["M9", 677.76, 300.0], ["M9", 677.76, 304.0]
]
sources.VSS = [
  ["M9", 6.16, 36.0], ["M9", 6.16, 40.0], ["M9", 6.16, 44.0], ["M9", 27.76, 36.0], ["M9", 27.76, 40.0], ["M9", 27.76, 44.0],
  ["M9", 49.36, 36.0], ["M9", 49.36, 40.0], ["M9", 49.36, 44.0], ["M9", 70.96, 36.0], ["M9", 70.96, 40.0], ["M9", 70.96, 44.0],
  ["M9", 92.56, 36.0], ["M9", 92.56, 40.0], ["M9", 92.56, 44.0], ["M9", 114.16, 36.0], ["M9", 114.16, 40.0], ["M9", 114.16, 44.0],
  ["M9", 135.76, 36.0], ["M9", 135.76, 40.0], ["M9", 135.76, 44.0], ["M9", 157.36, 36.0], ["M9", 157.36, 40.0], ["M9", 157.36, 44.0],
  ["M9", 178.96, 36.0], ["M9", 178.96, 40.0], ["M9", 178.96, 44.0], ["M9", 200.56, 36.0], ["M9", 200.56, 40.0], ["M9", 200.56, 44.0],
  ["M9", 222.16, 36.0], ["M9", 222.16, 40.0], ["M9", 222.16, 44.0], ["M9", 243.76, 36.0], ["M9", 243.76, 40.0], ["M9", 243.76, 44.0],
  ["M9", 265.36, 36.0], ["M9", 265.36, 40.0], ["M9", 265.36, 44.0], ["M9", 286.96, 36.0], ["M9", 286.96, 40.0], ["M9", 286.96, 44.0],
  ["M9", 308.56, 36.0], ["M9", 308.56, 40.0], ["M9", 308.56, 44.0], ["M9", 330.16, 36.0], ["M9", 330.16, 40.0], ["M9", 330.16, 44.0],
  ["M9", 351.76, 36.0], ["M9", 351.76, 40.0], ["M9", 351.76, 44.0], ["M9", 373.36, 36.0], ["M9", 373.36, 40.0], ["M9", 373.36, 44.0],
  ["M9", 394.96, 36.0], ["M9", 394.96, 40.0], ["M9", 394.96, 44.0], ["M9", 416.56, 36.0], ["M9", 416.56, 40.0], ["M9", 416.56, 44.0],
  ["M9", 438.16, 36.0], ["M9", 438.16, 40.0], ["M9", 438.16, 44.0], ["M9", 459.76, 36.0], ["M9", 459.76, 40.0], ["M9", 459.76, 44.0],
  ["M9", 481.36, 36.0], ["M9", 481.36, 40.0], ["M9", 481.36, 44.0], ["M9", 502.96, 36.0], ["M9", 502.96, 40.0], ["M9", 502.96, 44.0],
  ["M9", 524.56, 36.0], ["M9", 524.56, 40.0], ["M9", 524.56, 44.0], ["M9", 546.16, 36.0], ["M9", 546.16, 40.0], ["M9", 546.16, 44.0],
  ["M9", 567.76, 36.0], ["M9", 567.76, 40.0], ["M9", 567.76, 44.0], ["M9", 589.36, 36.0], ["M9", 589.36, 40.0], ["M9", 589.36, 44.0],
  ["M9", 610.96, 36.0], ["M9", 610.96, 40.0], ["M9", 610.96, 44.0], ["M9", 632.56, 36.0], ["M9", 632.56, 40.0], ["M9", 632.56, 44.0],
  ["M9", 654.16, 36.0], ["M9", 654.16, 40.0], ["M9", 654.16, 44.0], ["M9", 675.76, 36.0], ["M9", 675.76, 40.0], ["M9", 675.76, 44.0],
  ["M9", 6.16, 76.0], ["M9", 6.16, 80.0], ["M9", 6.16, 84.0], ["M9", 27.76, 76.0], ["M9", 27.76, 80.0], ["M9", 27.76, 84.0],
  ["M9", 49.36, 76.0], ["M9", 49.36, 80.0], ["M9", 49.36, 84.0], ["M9", 70.96, 76.0], ["M9", 70.96, 80.0], ["M9", 70.96, 84.0],
  ["M9", 92.56, 76.0], ["M9", 92.56, 80.0], ["M9", 92.56, 84.0], ["M9", 114.16, 76.0], ["M9", 114.16, 80.0], ["M9", 114.16, 84.0],
  ["M9", 135.76, 76.0], ["M9", 135.76, 80.0], ["M9", 135.76, 84.0], ["M9", 157.36, 76.0], ["M9", 157.36, 80.0], ["M9", 157.36, 84.0],
  ["M9", 178.96, 76.0], ["M9", 178.96, 80.0], ["M9", 178.96, 84.0], ["M9", 200.56, 76.0], ["M9", 200.56, 80.0], ["M9", 200.56, 84.0],
  ["M9", 222.16, 76.0], ["M9", 222.16, 80.0], ["M9", 222.16, 84.0], ["M9", 243.76, 76.0], ["M9", 243.76, 80.0], ["M9", 243.76, 84.0],
  ["M9", 265.36, 76.0], ["M9", 265.36, 80.0], ["M9", 265.36, 84.0], ["M9", 286.96, 76.0], ["M9", 286.96, 80.0], ["M9", 286.96, 84.0],
  ["M9", 308.56, 76.0], ["M9", 308.56, 80.0], ["M9", 308.56, 84.0], ["M9", 330.16, 76.0], ["M9", 330.16, 80.0], ["M9", 330.16, 84.0],
  ["M9", 351.76, 76.0], ["M9", 351.76, 80.0], ["M9", 351.76, 84.0], ["M9", 373.36, 76.0], ["M9", 373.36, 80.0], ["M9", 373.36, 84.0],
  ["M9", 394.96, 76.0], ["M9", 394.96, 80.0], ["M9", 394.96, 84.0], ["M9", 416.56, 76.0], ["M9", 416.56, 80.0], ["M9", 416.56, 84.0],
  ["M9", 438.16, 76.0], ["M9", 438.16, 80.0], ["M9", 438.16, 84.0], ["M9", 459.76, 76.0], ["M9", 459.76, 80.0], ["M9", 459.76, 84.0],
  ["M9", 481.36, 76.0], ["M9", 481.36, 80.0], ["M9", 481.36, 84.0], ["M9", 502.96, 76.0], ["M9", 502.96, 80.0], ["M9", 502.96, 84.0],
  ["M9", 524.56, 76.0], ["M9", 524.56, 80.0], ["M9", 524.56, 84.0], ["M9", 546.16, 76.0], ["M9", 546.16, 80.0], ["M9", 546.16, 84.0],
  ["M9", 567.76, 76.0], ["M9", 567.76, 80.0], ["M9", 567.76, 84.0], ["M9", 589.36, 76.0], ["M9", 589.36, 80.0], ["M9", 589.36, 84.0],
  ["M9", 610.96, 76.0], ["M9", 610.96, 80.0], ["M9", 610.96, 84.0], ["M9", 632.56, 76.0], ["M9", 632.56, 80.0], ["M9", 632.56, 84.0],
  ["M9", 654.16, 76.0], ["M9", 654.16, 80.0], ["M9", 654.16, 84.0], ["M9", 675.76, 76.0], ["M9", 675.76, 80.0], ["M9", 675.76, 84.0],
  ["M9", 6.16, 116.0], ["M9", 6.16, 120.0], ["M9", 6.16, 124.0], ["M9", 27.76, 116.0], ["M9", 27.76, 120.0], ["M9", 27.76, 124.0],
  ["M9", 49.36, 116.0], ["M9", 49.36, 120.0], ["M9", 49.36, 124.0], ["M9", 70.96, 116.0], ["M9", 70.96, 120.0], ["M9", 70.96, 124.0],
  ["M9", 92.56, 116.0], ["M9", 92.56, 120.0], ["M9", 92.56, 124.0], ["M9", 114.16, 116.0], ["M9", 114.16, 120.0], ["M9", 114.16, 124.0],
  ["M9", 135.76, 116.0], ["M9", 135.76, 120.0], ["M9", 135.76, 124.0], ["M9", 157.36, 116.0], ["M9", 157.36, 120.0], ["M9", 157.36, 124.0],
  ["M9", 178.96, 116.0], ["M9", 178.96, 120.0], ["M9", 178.96, 124.0], ["M9", 200.56, 116.0], ["M9", 200.56, 120.0], ["M9", 200.56, 124.0],
  ["M9", 222.16, 116.0], ["M9", 222.16, 120.0], ["M9", 222.16, 124.0], ["M9", 243.76, 116.0], ["M9", 243.76, 120.0], ["M9", 243.76, 124.0],
  ["M9", 265.36, 116.0], ["M9", 265.36, 120.0], ["M9", 265.36, 124.0], ["M9", 286.96, 116.0], ["M9", 286.96, 120.0], ["M9", 286.96, 124.0],
  ["M9", 308.56, 116.0], ["M9", 308.56, 120.0], ["M9", 308.56, 124.0], ["M9", 330.16, 116.0], ["M9", 330.16, 120.0], ["M9", 330.16, 124.0],
  ["M9", 351.76, 116.0], ["M9", 351.76, 120.0], ["M9", 351.76, 124.0], ["M9", 373.36, 116.0], ["M9", 373.36, 120.0], ["M9", 373.36, 124.0],
  ["M9", 394.96, 116.0], ["M9", 394.96, 120.0], ["M9", 394.96, 124.0], ["M9", 416.56, 116.0], ["M9", 416.56, 120.0], ["M9", 416.56, 124.0],
  ["M9", 438.16, 116.0], ["M9", 438.16, 120.0], ["M9", 438.16, 124.0], ["M9", 459.76, 116.0], ["M9", 459.76, 120.0], ["M9", 459.76, 124.0],
  ["M9", 481.36, 116.0], ["M9", 481.36, 120.0], ["M9", 481.36, 124.0], ["M9", 502.96, 116.0], ["M9", 502.96, 120.0], ["M9", 502.96, 124.0],
  ["M9", 524.56, 116.0], ["M9", 524.56, 120.0], ["M9", 524.56, 124.0], ["M9", 546.16, 116.0], ["M9", 546.16, 120.0], ["M9", 546.16, 124.0],
  ["M9", 567.76, 116.0], ["M9", 567.76, 120.0], ["M9", 567.76, 124.0], ["M9", 589.36, 116.0], ["M9", 589.36, 120.0], ["M9", 589.36, 124.0],
  ["M9", 610.96, 116.0], ["M9", 610.96, 120.0], ["M9", 610.96, 124.0], ["M9", 632.56, 116.0], ["M9", 632.56, 120.0], ["M9", 632.56, 124.0],
  ["M9", 654.16, 116.0], ["M9", 654.16, 120.0], ["M9", 654.16, 124.0], ["M9", 675.76, 116.0], ["M9", 675.76, 120.0], ["M9", 675.76, 124.0],
  ["M9", 6.16, 156.0], ["M9", 6.16, 160.0], ["M9", 6.16, 164.0], ["M9", 27.76, 156.0], ["M9", 27.76, 160.0], ["M9", 27.76, 164.0],
  ["M9", 49.36, 156.0], ["M9", 49.36, 160.0], ["M9", 49.36, 164.0], ["M9", 70.96, 156.0], ["M9", 70.96, 160.0], ["M9", 70.96, 164.0],
  ["M9", 92.56, 156.0], ["M9", 92.56, 160.0], ["M9", 92.56, 164.0], ["M9", 114.16, 156.0], ["M9", 114.16, 160.0], ["M9", 114.16, 164.0],
  ["M9", 135.76, 156.0], ["M9", 135.76, 160.0], ["M9", 135.76, 164.0], ["M9", 157.36, 156.0], ["M9", 157.36, 160.0], ["M9", 157.36, 164.0],
  ["M9", 178.96, 156.0], ["M9", 178.96, 160.0], ["M9", 178.96, 164.0], ["M9", 200.56, 156.0], ["M9", 200.56, 160.0], ["M9", 200.56, 164.0],
  ["M9", 222.16, 156.0], ["M9", 222.16, 160.0], ["M9", 222.16, 164.0], ["M9", 243.76, 156.0], ["M9", 243.76, 160.0], ["M9", 243.76, 164.0],
  ["M9", 265.36, 156.0], ["M9", 265.36, 160.0], ["M9", 265.36, 164.0], ["M9", 286.96, 156.0], ["M9", 286.96, 160.0], ["M9", 286.96, 164.0],
  ["M9", 308.56, 156.0], ["M9", 308.56, 160.0], ["M9", 308.56, 164.0], ["M9", 330.16, 156.0], ["M9", 330.16, 160.0], ["M9", 330.16, 164.0],
  ["M9", 351.76, 156.0], ["M9", 351.76, 160.0], ["M9", 351.76, 164.0], ["M9", 373.36, 156.0], ["M9", 373.36, 160.0], ["M9", 373.36, 164.0],
  ["M9", 394.96, 156.0], ["M9", 394.96, 160.0], ["M9", 394.96, 164.0], ["M9", 416.56, 156.0], ["M9", 416.56, 160.0], ["M9", 416.56, 164.0],
  ["M9", 438.16, 156.0], ["M9", 438.16, 160.0], ["M9", 438.16, 164.0], ["M9", 459.76, 156.0], ["M9", 459.76, 160.0], ["M9", 459.76, 164.0],
  ["M9", 481.36, 156.0], ["M9", 481.36, 160.0], ["M9", 481.36, 164.0], ["M9", 502.96, 156.0], ["M9", 502.96, 160.0], ["M9", 502.96, 164.0],
  ["M9", 524.56, 156.0], ["M9", 524.56, 160.0], ["M9", 524.56, 164.0], ["M9", 546.16, 156.0], ["M9", 546.16, 160.0], ["M9", 546.16, 164.0],
  ["M9", 567.76, 156.0], ["M9", 567.76, 160.0], ["M9", 567.76, 164.0], ["M9", 589.36, 156.0], ["M9", 589.36, 160.0], ["M9", 589.36, 164.0],
  ["M9", 610.96, 156.0], ["M9", 610.96, 160.0], ["M9", 610.96, 164.0], ["M9", 632.56, 156.0], ["M9", 632.56, 160.0], ["M9", 632.56, 164.0],
  ["M9", 654.16, 156.0], ["M9", 654.16, 160.0], ["M9", 654.16, 164.0], ["M9", 675.76, 156.0], ["M9", 675.76, 160.0], ["M9", 675.76, 164.0],
  ["M9", 6.16, 196.0], ["M9", 6.16, 200.0], ["M9", 6.16, 204.0], ["M9", 27.76, 196.0], ["M9", 27.76, 200.0], ["M9", 27.76, 204.0],
  ["M9", 49.36, 196.0], ["M9", 49.36, 200.0], ["M9", 49.36, 204.0], ["M9", 70.96, 196.0], ["M9", 70.96, 200.0], ["M9", 70.96, 204.0],
  ["M9", 92.56, 196.0], ["M9", 92.56, 200.0], ["M9", 92.56, 204.0], ["M9", 114.16, 196.0], ["M9", 114.16, 200.0], ["M9", 114.16, 204.0],
  ["M9", 135.76, 196.0], ["M9", 135.76, 200.0], ["M9", 135.76, 204.0], ["M9", 157.36, 196.0], ["M9", 157.36, 200.0], ["M9", 157.36, 204.0],
  ["M9", 178.96, 196.0], ["M9", 178.96, 200.0], ["M9", 178.96, 204.0], ["M9", 200.56, 196.0], ["M9", 200.56, 200.0], ["M9", 200.56, 204.0],
  ["M9", 222.16, 196.0], ["M9", 222.16, 200.0], ["M9", 222.16, 204.0], ["M9", 243.76, 196.0], ["M9", 243.76, 200.0], ["M9", 243.76, 204.0],
  ["M9", 265.36, 196.0], ["M9", 265.36, 200.0], ["M9", 265.36, 204.0], ["M9", 286.96, 196.0], ["M9", 286.96, 200.0], ["M9", 286.96, 204.0],
  ["M9", 308.56, 196.0], ["M9", 308.56, 200.0], ["M9", 308.56, 204.0], ["M9", 330.16, 196.0], ["M9", 330.16, 200.0], ["M9", 330.16, 204.0],
  ["M9", 351.76, 196.0], ["M9", 351.76, 200.0], ["M9", 351.76, 204.0], ["M9", 373.36, 196.0], ["M9", 373.36, 200.0], ["M9", 373.36, 204.0],
  ["M9", 394.96, 196.0], ["M9", 394.96, 200.0], ["M9", 394.96, 204.0], ["M9", 416.56, 196.0], ["M9", 416.56, 200.0], ["M9", 416.56, 204.0],
  ["M9", 438.16, 196.0], ["M9", 438.16, 200.0], ["M9", 438.16, 204.0], ["M9", 459.76, 196.0], ["M9", 459.76, 200.0], ["M9", 459.76, 204.0],
  ["M9", 481.36, 196.0], ["M9", 481.36, 200.0], ["M9", 481.36, 204.0], ["M9", 502.96, 196.0], ["M9", 502.96, 200.0], ["M9", 502.96, 204.0],
  ["M9", 524.56, 196.0], ["M9", 524.56, 200.0], ["M9", 524.56, 204.0], ["M9", 546.16, 196.0], ["M9", 546.16, 200.0], ["M9", 546.16, 204.0],
  ["M9", 567.76, 196.0], ["M9", 567.76, 200.0], ["M9", 567.76, 204.0], ["M9", 589.36, 196.0], ["M9", 589.36, 200.0], ["M9", 589.36, 204.0],
  ["M9", 610.96, 196.0], ["M9", 610.96, 200.0], ["M9", 610.96, 204.0], ["M9", 632.56, 196.0], ["M9", 632.56, 200.0], ["M9", 632.56, 204.0],
  ["M9", 654.16, 196.0], ["M9", 654.16, 200.0], ["M9", 654.16, 204.0], ["M9", 675.76, 196.0], ["M9", 675.76, 200.0], ["M9", 675.76, 204.0],
  ["M9", 6.16, 236.0], ["M9", 6.16, 240.0], ["M9", 6.16, 244.0], ["M9", 27.76, 236.0], ["M9", 27.76, 240.0], ["M9", 27.76, 244.0],
  ["M9", 49.36, 236.0], ["M9", 49.36, 240.0], ["M9", 49.36, 244.0], ["M9", 70.96, 236.0], ["M9", 70.96, 240.0], ["M9", 70.96, 244.0],
  ["M9", 92.56, 236.0], ["M9", 92.56, 240.0], ["M9", 92.56, 244.0], ["M9", 114.16, 236.0], ["M9", 114.16, 240.0], ["M9", 114.16, 244.0],
  ["M9", 135.76, 236.0], ["M9", 135.76, 240.0], ["M9", 135.76, 244.0], ["M9", 157.36, 236.0], ["M9", 157.36, 240.0], ["M9", 157.36, 244.0],
  ["M9", 178.96, 236.0], ["M9", 178.96, 240.0], ["M9", 178.96, 244.0], ["M9", 200.56, 236.0], ["M9", 200.56, 240.0], ["M9", 200.56, 244.0],
  ["M9", 222.16, 236.0], ["M9", 222.16, 240.0], ["M9", 222.16, 244.0], ["M9", 243.76, 236.0], ["M9", 243.76, 240.0], ["M9", 243.76, 244.0],
  ["M9", 265.36, 236.0], ["M9", 265.36, 240.0], ["M9", 265.36, 244.0], ["M9", 286.96, 236.0], ["M9", 286.96, 240.0], ["M9", 286.96, 244.0],
  ["M9", 308.56, 236.0], ["M9", 308.56, 240.0], ["M9", 308.56, 244.0], ["M9", 330.16, 236.0], ["M9", 330.16, 240.0], ["M9", 330.16, 244.0],
  ["M9", 351.76, 236.0], ["M9", 351.76, 240.0], ["M9", 351.76, 244.0], ["M9", 373.36, 236.0], ["M9", 373.36, 240.0], ["M9", 373.36, 244.0],
  ["M9", 394.96, 236.0], ["M9", 394.96, 240.0], ["M9", 394.96, 244.0], ["M9", 416.56, 236.0], ["M9", 416.56, 240.0], ["M9", 416.56, 244.0],
  ["M9", 438.16, 236.0], ["M9", 438.16, 240.0], ["M9", 438.16, 244.0], ["M9", 459.76, 236.0], ["M9", 459.76, 240.0], ["M9", 459.76, 244.0],
  ["M9", 481.36, 236.0], ["M9", 481.36, 240.0], ["M9", 481.36, 244.0], ["M9", 502.96, 236.0], ["M9", 502.96, 240.0], ["M9", 502.96, 244.0],
  ["M9", 524.56, 236.0], ["M9", 524.56, 240.0], ["M9", 524.56, 244.0], ["M9", 546.16, 236.0], ["M9", 546.16, 240.0], ["M9", 546.16, 244.0],
  ["M9", 567.76, 236.0], ["M9", 567.76, 240.0], ["M9", 567.76, 244.0], ["M9", 589.36, 236.0], ["M9", 589.36, 240.0], ["M9", 589.36, 244.0],
  ["M9", 610.96, 236.0], ["M9", 610.96, 240.0], ["M9", 610.96, 244.0], ["M9", 632.56, 236.0], ["M9", 632.56, 240.0], ["M9", 632.56, 244.0],
  ["M9", 654.16, 236.0], ["M9", 654.16, 240.0], ["M9", 654.16, 244.0], ["M9", 675.76, 236.0], ["M9", 675.76, 240.0], ["M9", 675.76, 244.0],
  ["M9", 6.16, 276.0], ["M9", 6.16, 280.0], ["M9", 6.16, 284.0], ["M9", 27.76, 276.0], ["M9", 27.76, 280.0], ["M9", 27.76, 284.0],
  ["M9", 49.36, 276.0], ["M9", 49.36, 280.0], ["M9", 49.36, 284.0], ["M9", 70.96, 276.0], ["M9", 70.96, 280.0], ["M9", 70.96, 284.0],
  ["M9", 92.56, 276.0], ["M9", 92.56, 280.0], ["M9", 92.56, 284.0], ["M9", 114.16, 276.0], ["M9", 114.16, 280.0], ["M9", 114.16, 284.0],
  ["M9", 135.76, 276.0], ["M9", 135.76, 280.0], ["M9", 135.76, 284.0], ["M9", 157.36, 276.0], ["M9", 157.36, 280.0], ["M9", 157.36, 284.0],
  ["M9", 178.96, 276.0], ["M9", 178.96, 280.0], ["M9", 178.96, 284.0], ["M9", 200.56, 276.0], ["M9", 200.56, 280.0], ["M9", 200.56, 284.0],
  ["M9", 222.16, 276.0], ["M9", 222.16, 280.0], ["M9", 222.16, 284.0], ["M9", 243.76, 276.0], ["M9", 243.76, 280.0], ["M9", 243.76, 284.0],
  ["M9", 265.36, 276.0], ["M9", 265.36, 280.0], ["M9", 265.36, 284.0], ["M9", 286.96, 276.0], ["M9", 286.96, 280.0], ["M9", 286.96, 284.0],
  ["M9", 308.56, 276.0], ["M9", 308.56, 280.0], ["M9", 308.56, 284.0], ["M9", 330.16, 276.0], ["M9", 330.16, 280.0], ["M9", 330.16, 284.0],
  ["M9", 351.76, 276.0], ["M9", 351.76, 280.0], ["M9", 351.76, 284.0], ["M9", 373.36, 276.0], ["M9", 373.36, 280.0], ["M9", 373.36, 284.0],
  ["M9", 394.96, 276.0], ["M9", 394.96, 280.0], ["M9", 394.96, 284.0], ["M9", 416.56, 276.0], ["M9", 416.56, 280.0], ["M9", 416.56, 284.0],
  ["M9", 438.16, 276.0], ["M9", 438.16, 280.0], ["M9", 438.16, 284.0], ["M9", 459.76, 276.0], ["M9", 459.76, 280.0], ["M9", 459.76, 284.0],
  ["M9", 481.36, 276.0], ["M9", 481.36, 280.0], ["M9", 481.36, 284.0], ["M9", 502.96, 276.0], ["M9", 502.96, 280.0], ["M9", 502.96, 284.0],
  ["M9", 524.56, 276.0], ["M9", 524.56, 280.0], ["M9", 524.56, 284.0], ["M9", 546.16, 276.0], ["M9", 546.16, 280.0], ["M9", 546.16, 284.0],
  ["M9", 567.76, 276.0], ["M9", 567.76, 280.0], ["M9", 567.76, 284.0], ["M9", 589.36, 276.0], ["M9", 589.36, 280.0], ["M9", 589.36, 284.0],
  ["M9", 610.96, 276.0], ["M9", 610.96, 280.0], ["M9", 610.96, 284.0], ["M9", 632.56, 276.0], ["M9", 632.56, 280.0], ["M9", 632.56, 284.0],
  ["M9", 654.16, 276.0], ["M9", 654.16, 280.0], ["M9", 654.16, 284.0], ["M9", 675.76, 276.0], ["M9", 675.76, 280.0], ["M9", 675.76, 284.0],
  ["M9", 6.16, 316.0], ["M9", 6.16, 320.0], ["M9", 6.16, 324.0], ["M9", 27.76, 316.0], ["M9", 27.76, 320.0], ["M9", 27.76, 324.0],
  ["M9", 49.36, 316.0], ["M9", 49.36, 320.0], ["M9", 49.36, 324.0], ["M9", 70.96, 316.0], ["M9", 70.96, 320.0], ["M9", 70.96, 324.0],
  ["M9", 92.56, 316.0], ["M9", 92.56, 320.0], ["M9", 92.56, 324.0], ["M9", 114.16, 316.0], ["M9", 114.16, 320.0], ["M9", 114.16, 324.0],
  ["M9", 135.76, 316.0], ["M9", 135.76, 320.0], ["M9", 135.76, 324.0], ["M9", 157.36, 316.0], ["M9", 157.36, 320.0], ["M9", 157.36, 324.0],
  ["M9", 178.96, 316.0], ["M9", 178.96, 320.0], ["M9", 178.96, 324.0], ["M9", 200.56, 316.0], ["M9", 200.56, 320.0], ["M9", 200.56, 324.0],
  ["M9", 222.16, 316.0], ["M9", 222.16, 320.0], ["M9", 222.16, 324.0], ["M9", 243.76, 316.0], ["M9", 243.76, 320.0], ["M9", 243.76, 324.0],
  ["M9", 265.36, 316.0], ["M9", 265.36, 320.0], ["M9", 265.36, 324.0], ["M9", 286.96, 316.0], ["M9", 286.96, 320.0], ["M9", 286.96, 324.0],
  ["M9", 308.56, 316.0], ["M9", 308.56, 320.0], ["M9", 308.56, 324.0], ["M9", 330.16, 316.0], ["M9", 330.16, 320.0], ["M9", 330.16, 324.0],
  ["M9", 351.76, 316.0], ["M9", 351.76, 320.0], ["M9", 351.76, 324.0], ["M9", 373.36, 316.0], ["M9", 373.36, 320.0], ["M9", 373.36, 324.0],
  ["M9", 394.96, 316.0], ["M9", 394.96, 320.0], ["M9", 394.96, 324.0], ["M9", 416.56, 316.0], ["M9", 416.56, 320.0], ["M9", 416.56, 324.0],
  ["M9", 438.16, 316.0], ["M9", 438.16, 320.0], ["M9", 438.16, 324.0], ["M9", 459.76, 316.0], ["M9", 459.76, 320.0], ["M9", 459.76, 324.0],
  ["M9", 481.36, 316.0], ["M9", 481.36, 320.0], ["M9", 481.36, 324.0], ["M9", 502.96, 316.0], ["M9", 502.96, 320.0], ["M9", 502.96, 324.0],
  ["M9", 524.56, 316.0], ["M9", 524.56, 320.0], ["M9", 524.56, 324.0], ["M9", 546.16, 316.0], ["M9", 546.16, 320.0], ["M9", 546.16, 324.0],
  ["M9", 567.76, 316.0], ["M9", 567.76, 320.0], ["M9", 567.76, 324.0], ["M9", 589.36, 316.0], ["M9", 589.36, 320.0], ["M9", 589.36, 324.0],
  ["M9", 610.96, 316.0], ["M9", 610.96, 320.0], ["M9", 610.96, 324.0], ["M9", 632.56, 316.0], ["M9", 632.56, 320.0], ["M9", 632.56, 324.0],
  ["M9", 654.16, 316.0], ["M9", 654.16, 320.0], ["M9", 654.16, 324.0], ["M9", 675.76, 316.0], ["M9", 675.76, 320.0], ["M9", 675.76, 324.0]
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ite_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ite_top.sdc"]

# PORT BUDGETS
# The tester gets half of each chain's cycle at either end.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The monitor outputs leave on the north edge beside the pad link and take its budget.
[[timing.port]]
name = ["pmu_ord_*"]
output_ns = [0.0, 0.55]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ch0_rsp_op[2]", "ch1_rsp_op[2]", "ch2_rsp_op[2]", "ch3_rsp_op[2]", "ch0_rsp_status[2]", "ch1_rsp_status[2]", "ch2_rsp_status[2]", "ch3_rsp_status[2]"]
reason = "reserved operation and status codes; the slices produce codes 0 to 2 only"

# MACROS
[[macro]]
name = "ite_slice"
lef = "build/ite_slice/views_final/ite_slice.lef"
gds = "build/ite_slice/final.gds"
lib = { slow = "build/ite_slice/views_final/ite_slice_SS.lib", typical = "build/ite_slice/views_final/ite_slice_TT.lib", fast = "build/ite_slice/views_final/ite_slice_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# COVERAGE
[[coverage.exclude]]
module = "ite_top_refresh"
text = ["default: begin"]
reason = "the state register is reset to R_IDLE and only ever loaded with listed states, so no input reaches an unused code"

[[coverage.exclude]]
module = "ite_top_refresh"
text = ["if (pop_valid) begin"]
reason = "R_LOG is entered only on pop_taken, and the log registers pop_valid from pop_taken, so pop_valid is always high in R_LOG"

[[coverage.exclude]]
module = "ite_top_pinned_store"
text = ["default: begin"]
reason = "the state register is reset to S_CLEAR and only ever loaded with listed states, so no input reaches an unused code"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# RESET SYNCHRONIZERS
# Shift only moves the chains, each within one clock, and the crossing check does not search it. An
# entry for shift alone would match nothing and fail, so the synchronizers are listed for func.
[[crossing]]
scheme = "reset"
from = ["rst_n", "mesh_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer on its own clock"
