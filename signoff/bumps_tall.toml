# Supply bumps of the tall layout (releases 1.0 to 1.6), fixed points on its M9 straps
# The block sits in a package beside the modem die, so the chip is taken as bumped with the
# 40 um microbumps of a die-to-die package. Over the core the bumps alternate VDD and VSS in a
# checkerboard, starting at (20, 20) um, which gives each rail a bump every 80 um along a row and
# 57 um on the diagonal. A bump of 20 um lands on the M9 straps of its rail beneath it and feeds
# each of them at its centre and 8 um either side along the strap.
[power]
sources.VDD = [
    ["M9", 13.18, 12.0], ["M9", 13.18, 20.0], ["M9", 13.18, 28.0],
    ["M9", 18.58, 12.0], ["M9", 18.58, 20.0], ["M9", 18.58, 28.0],
    ["M9", 23.98, 12.0], ["M9", 23.98, 20.0], ["M9", 23.98, 28.0],
    ["M9", 29.38, 12.0], ["M9", 29.38, 20.0], ["M9", 29.38, 28.0],
    ["M9", 94.18, 12.0], ["M9", 94.18, 20.0], ["M9", 94.18, 28.0],
    ["M9", 99.58, 12.0], ["M9", 99.58, 20.0], ["M9", 99.58, 28.0],
    ["M9", 104.98, 12.0], ["M9", 104.98, 20.0], ["M9", 104.98, 28.0],
    ["M9", 50.98, 52.0], ["M9", 50.98, 60.0], ["M9", 50.98, 68.0],
    ["M9", 56.38, 52.0], ["M9", 56.38, 60.0], ["M9", 56.38, 68.0],
    ["M9", 61.78, 52.0], ["M9", 61.78, 60.0], ["M9", 61.78, 68.0],
    ["M9", 67.18, 52.0], ["M9", 67.18, 60.0], ["M9", 67.18, 68.0],
    ["M9", 131.98, 52.0], ["M9", 131.98, 60.0], ["M9", 131.98, 68.0],
    ["M9", 137.38, 52.0], ["M9", 137.38, 60.0], ["M9", 137.38, 68.0],
    ["M9", 142.78, 52.0], ["M9", 142.78, 60.0], ["M9", 142.78, 68.0],
    ["M9", 148.18, 52.0], ["M9", 148.18, 60.0], ["M9", 148.18, 68.0],
    ["M9", 13.18, 92.0], ["M9", 13.18, 100.0], ["M9", 13.18, 108.0],
    ["M9", 18.58, 92.0], ["M9", 18.58, 100.0], ["M9", 18.58, 108.0],
    ["M9", 23.98, 92.0], ["M9", 23.98, 100.0], ["M9", 23.98, 108.0],
    ["M9", 29.38, 92.0], ["M9", 29.38, 100.0], ["M9", 29.38, 108.0],
    ["M9", 94.18, 92.0], ["M9", 94.18, 100.0], ["M9", 94.18, 108.0],
    ["M9", 99.58, 92.0], ["M9", 99.58, 100.0], ["M9", 99.58, 108.0],
    ["M9", 104.98, 92.0], ["M9", 104.98, 100.0], ["M9", 104.98, 108.0],
    ["M9", 50.98, 132.0], ["M9", 50.98, 140.0], ["M9", 50.98, 148.0],
    ["M9", 56.38, 132.0], ["M9", 56.38, 140.0], ["M9", 56.38, 148.0],
    ["M9", 61.78, 132.0], ["M9", 61.78, 140.0], ["M9", 61.78, 148.0],
    ["M9", 67.18, 132.0], ["M9", 67.18, 140.0], ["M9", 67.18, 148.0],
    ["M9", 131.98, 132.0], ["M9", 131.98, 140.0], ["M9", 131.98, 148.0],
    ["M9", 137.38, 132.0], ["M9", 137.38, 140.0], ["M9", 137.38, 148.0],
    ["M9", 142.78, 132.0], ["M9", 142.78, 140.0], ["M9", 142.78, 148.0],
    ["M9", 148.18, 132.0], ["M9", 148.18, 140.0], ["M9", 148.18, 148.0],
    ["M9", 13.18, 172.0], ["M9", 13.18, 180.0], ["M9", 13.18, 188.0],
    ["M9", 18.58, 172.0], ["M9", 18.58, 180.0], ["M9", 18.58, 188.0],
    ["M9", 23.98, 172.0], ["M9", 23.98, 180.0], ["M9", 23.98, 188.0],
    ["M9", 29.38, 172.0], ["M9", 29.38, 180.0], ["M9", 29.38, 188.0],
    ["M9", 94.18, 172.0], ["M9", 94.18, 180.0], ["M9", 94.18, 188.0],
    ["M9", 99.58, 172.0], ["M9", 99.58, 180.0], ["M9", 99.58, 188.0],
    ["M9", 104.98, 172.0], ["M9", 104.98, 180.0], ["M9", 104.98, 188.0],
    ["M9", 50.98, 212.0], ["M9", 50.98, 220.0], ["M9", 50.98, 225.0],
    ["M9", 56.38, 212.0], ["M9", 56.38, 220.0], ["M9", 56.38, 225.0],
    ["M9", 61.78, 212.0], ["M9", 61.78, 220.0], ["M9", 61.78, 225.0],
    ["M9", 67.18, 212.0], ["M9", 67.18, 220.0], ["M9", 67.18, 225.0],
    ["M9", 131.98, 212.0], ["M9", 131.98, 220.0], ["M9", 131.98, 225.0],
    ["M9", 137.38, 212.0], ["M9", 137.38, 220.0], ["M9", 137.38, 225.0],
    ["M9", 142.78, 212.0], ["M9", 142.78, 220.0], ["M9", 142.78, 225.0],
    ["M9", 148.18, 212.0], ["M9", 148.18, 220.0], ["M9", 148.18, 225.0],
]
sources.VSS = [
    ["M9", 53.68, 12.0], ["M9", 53.68, 20.0], ["M9", 53.68, 28.0],
    ["M9", 59.08, 12.0], ["M9", 59.08, 20.0], ["M9", 59.08, 28.0],
    ["M9", 64.48, 12.0], ["M9", 64.48, 20.0], ["M9", 64.48, 28.0],
    ["M9", 69.88, 12.0], ["M9", 69.88, 20.0], ["M9", 69.88, 28.0],
    ["M9", 134.68, 12.0], ["M9", 134.68, 20.0], ["M9", 134.68, 28.0],
    ["M9", 140.08, 12.0], ["M9", 140.08, 20.0], ["M9", 140.08, 28.0],
    ["M9", 145.48, 12.0], ["M9", 145.48, 20.0], ["M9", 145.48, 28.0],
    ["M9", 10.48, 52.0], ["M9", 10.48, 60.0], ["M9", 10.48, 68.0],
    ["M9", 15.88, 52.0], ["M9", 15.88, 60.0], ["M9", 15.88, 68.0],
    ["M9", 21.28, 52.0], ["M9", 21.28, 60.0], ["M9", 21.28, 68.0],
    ["M9", 26.68, 52.0], ["M9", 26.68, 60.0], ["M9", 26.68, 68.0],
    ["M9", 91.48, 52.0], ["M9", 91.48, 60.0], ["M9", 91.48, 68.0],
    ["M9", 96.88, 52.0], ["M9", 96.88, 60.0], ["M9", 96.88, 68.0],
    ["M9", 102.28, 52.0], ["M9", 102.28, 60.0], ["M9", 102.28, 68.0],
    ["M9", 107.68, 52.0], ["M9", 107.68, 60.0], ["M9", 107.68, 68.0],
    ["M9", 53.68, 92.0], ["M9", 53.68, 100.0], ["M9", 53.68, 108.0],
    ["M9", 59.08, 92.0], ["M9", 59.08, 100.0], ["M9", 59.08, 108.0],
    ["M9", 64.48, 92.0], ["M9", 64.48, 100.0], ["M9", 64.48, 108.0],
    ["M9", 69.88, 92.0], ["M9", 69.88, 100.0], ["M9", 69.88, 108.0],
    ["M9", 134.68, 92.0], ["M9", 134.68, 100.0], ["M9", 134.68, 108.0],
    ["M9", 140.08, 92.0], ["M9", 140.08, 100.0], ["M9", 140.08, 108.0],
    ["M9", 145.48, 92.0], ["M9", 145.48, 100.0], ["M9", 145.48, 108.0],
    ["M9", 10.48, 132.0], ["M9", 10.48, 140.0], ["M9", 10.48, 148.0],
    ["M9", 15.88, 132.0], ["M9", 15.88, 140.0], ["M9", 15.88, 148.0],
    ["M9", 21.28, 132.0], ["M9", 21.28, 140.0], ["M9", 21.28, 148.0],
    ["M9", 26.68, 132.0], ["M9", 26.68, 140.0], ["M9", 26.68, 148.0],
    ["M9", 91.48, 132.0], ["M9", 91.48, 140.0], ["M9", 91.48, 148.0],
    ["M9", 96.88, 132.0], ["M9", 96.88, 140.0], ["M9", 96.88, 148.0],
    ["M9", 102.28, 132.0], ["M9", 102.28, 140.0], ["M9", 102.28, 148.0],
    ["M9", 107.68, 132.0], ["M9", 107.68, 140.0], ["M9", 107.68, 148.0],
    ["M9", 53.68, 172.0], ["M9", 53.68, 180.0], ["M9", 53.68, 188.0],
    ["M9", 59.08, 172.0], ["M9", 59.08, 180.0], ["M9", 59.08, 188.0],
    ["M9", 64.48, 172.0], ["M9", 64.48, 180.0], ["M9", 64.48, 188.0],
    ["M9", 69.88, 172.0], ["M9", 69.88, 180.0], ["M9", 69.88, 188.0],
    ["M9", 134.68, 172.0], ["M9", 134.68, 180.0], ["M9", 134.68, 188.0],
    ["M9", 140.08, 172.0], ["M9", 140.08, 180.0], ["M9", 140.08, 188.0],
    ["M9", 145.48, 172.0], ["M9", 145.48, 180.0], ["M9", 145.48, 188.0],
    ["M9", 10.48, 212.0], ["M9", 10.48, 220.0], ["M9", 10.48, 225.0],
    ["M9", 15.88, 212.0], ["M9", 15.88, 220.0], ["M9", 15.88, 225.0],
    ["M9", 21.28, 212.0], ["M9", 21.28, 220.0], ["M9", 21.28, 225.0],
    ["M9", 26.68, 212.0], ["M9", 26.68, 220.0], ["M9", 26.68, 225.0],
    ["M9", 91.48, 212.0], ["M9", 91.48, 220.0], ["M9", 91.48, 225.0],
    ["M9", 96.88, 212.0], ["M9", 96.88, 220.0], ["M9", 96.88, 225.0],
    ["M9", 102.28, 212.0], ["M9", 102.28, 220.0], ["M9", 102.28, 225.0],
    ["M9", 107.68, 212.0], ["M9", 107.68, 220.0], ["M9", 107.68, 225.0],
]
