# Written by the top floorplan's grid step. Bumps of 16.0 um on a 40.0 um
# checkerboard, VDD where column and row add up to an even number, each fed
# at three points on its M9 strap.
[power]
sources.VDD = [
  ["M9", 17.600, 13.000],
  ["M9", 17.600, 20.000],
  ["M9", 17.600, 27.000],
  ["M9", 17.600, 93.000],
  ["M9", 17.600, 100.000],
  ["M9", 17.600, 107.000],
  ["M9", 17.600, 173.000],
  ["M9", 17.600, 180.000],
  ["M9", 17.600, 187.000],
  ["M9", 17.600, 253.000],
  ["M9", 17.600, 260.000],
  ["M9", 17.600, 267.000],
  ["M9", 17.600, 333.000],
  ["M9", 17.600, 340.000],
  ["M9", 17.600, 347.000],
  ["M9", 17.600, 413.000],
  ["M9", 17.600, 420.000],
  ["M9", 17.600, 427.000],
  ["M9", 17.600, 493.000],
  ["M9", 17.600, 500.000],
  ["M9", 17.600, 507.000],
  ["M9", 17.600, 573.000],
  ["M9", 17.600, 580.000],
  ["M9", 17.600, 587.000],
  ["M9", 17.600, 653.000],
  ["M9", 17.600, 660.000],
  ["M9", 17.600, 667.000],
  ["M9", 17.600, 733.000],
  ["M9", 17.600, 740.000],
  ["M9", 17.600, 747.000],
  ["M9", 17.600, 813.000],
  ["M9", 17.600, 820.000],
  ["M9", 17.600, 827.000],
  ["M9", 17.600, 893.000],
  ["M9", 17.600, 900.000],
  ["M9", 17.600, 907.000],
  ["M9", 17.600, 973.000],
  ["M9", 17.600, 980.000],
  ["M9", 17.600, 987.000],
  ["M9", 57.600, 53.000],
  ["M9", 57.600, 60.000],
  ["M9", 57.600, 67.000],
  ["M9", 57.600, 133.000],
  ["M9", 57.600, 140.000],
  ["M9", 57.600, 147.000],
  ["M9", 57.600, 213.000],
  ["M9", 57.600, 220.000],
  ["M9", 57.600, 227.000],
  ["M9", 57.600, 293.000],
  ["M9", 57.600, 300.000],
  ["M9", 57.600, 307.000],
  ["M9", 57.600, 373.000],
  ["M9", 57.600, 380.000],
  ["M9", 57.600, 387.000],
  ["M9", 57.600, 453.000],
  ["M9", 57.600, 460.000],
  ["M9", 57.600, 467.000],
  ["M9", 57.600, 533.000],
  ["M9", 57.600, 540.000],
  ["M9", 57.600, 547.000],
  ["M9", 57.600, 613.000],
  ["M9", 57.600, 620.000],
  ["M9", 57.600, 627.000],
  ["M9", 57.600, 693.000],
  ["M9", 57.600, 700.000],
  ["M9", 57.600, 707.000],
  ["M9", 57.600, 773.000],
  ["M9", 57.600, 780.000],
  ["M9", 57.600, 787.000],
  ["M9", 57.600, 853.000],
  ["M9", 57.600, 860.000],
  ["M9", 57.600, 867.000],
  ["M9", 57.600, 933.000],
  ["M9", 57.600, 940.000],
  ["M9", 57.600, 947.000],
  ["M9", 97.600, 13.000],
  ["M9", 97.600, 20.000],
  ["M9", 97.600, 27.000],
  ["M9", 97.600, 93.000],
  ["M9", 97.600, 100.000],
  ["M9", 97.600, 107.000],
  ["M9", 97.600, 173.000],
  ["M9", 97.600, 180.000],
  ["M9", 97.600, 187.000],
  ["M9", 97.600, 253.000],
  ["M9", 97.600, 260.000],
  ["M9", 97.600, 267.000],
  ["M9", 97.600, 333.000],
  ["M9", 97.600, 340.000],
  ["M9", 97.600, 347.000],
  ["M9", 97.600, 413.000],
  ["M9", 97.600, 420.000],
  ["M9", 97.600, 427.000],
  ["M9", 97.600, 493.000],
  ["M9", 97.600, 500.000],
  ["M9", 97.600, 507.000],
  ["M9", 97.600, 573.000],
  ["M9", 97.600, 580.000],
  ["M9", 97.600, 587.000],
  ["M9", 97.600, 653.000],
  ["M9", 97.600, 660.000],
  ["M9", 97.600, 667.000],
  ["M9", 97.600, 733.000],
  ["M9", 97.600, 740.000],
  ["M9", 97.600, 747.000],
  ["M9", 97.600, 813.000],
  ["M9", 97.600, 820.000],
  ["M9", 97.600, 827.000],
  ["M9", 97.600, 893.000],
  ["M9", 97.600, 900.000],
  ["M9", 97.600, 907.000],
  ["M9", 97.600, 973.000],
  ["M9", 97.600, 980.000],
  ["M9", 97.600, 987.000],
  ["M9", 137.600, 53.000],
  ["M9", 137.600, 60.000],
  ["M9", 137.600, 67.000],
  ["M9", 137.600, 133.000],
  ["M9", 137.600, 140.000],
  ["M9", 137.600, 147.000],
  ["M9", 137.600, 213.000],
  ["M9", 137.600, 220.000],
  ["M9", 137.600, 227.000],
  ["M9", 137.600, 293.000],
  ["M9", 137.600, 300.000],
  ["M9", 137.600, 307.000],
  ["M9", 137.600, 373.000],
  ["M9", 137.600, 380.000],
  ["M9", 137.600, 387.000],
  ["M9", 137.600, 453.000],
  ["M9", 137.600, 460.000],
  ["M9", 137.600, 467.000],
  ["M9", 137.600, 533.000],
  ["M9", 137.600, 540.000],
  ["M9", 137.600, 547.000],
  ["M9", 137.600, 613.000],
  ["M9", 137.600, 620.000],
  ["M9", 137.600, 627.000],
  ["M9", 137.600, 693.000],
  ["M9", 137.600, 700.000],
  ["M9", 137.600, 707.000],
  ["M9", 137.600, 773.000],
  ["M9", 137.600, 780.000],
  ["M9", 137.600, 787.000],
  ["M9", 137.600, 853.000],
  ["M9", 137.600, 860.000],
  ["M9", 137.600, 867.000],
  ["M9", 137.600, 933.000],
  ["M9", 137.600, 940.000],
  ["M9", 137.600, 947.000],
  ["M9", 177.600, 13.000],
  ["M9", 177.600, 20.000],
  ["M9", 177.600, 27.000],
  ["M9", 177.600, 93.000],
  ["M9", 177.600, 100.000],
  ["M9", 177.600, 107.000],
  ["M9", 177.600, 173.000],
  ["M9", 177.600, 180.000],
  ["M9", 177.600, 187.000],
  ["M9", 177.600, 253.000],
  ["M9", 177.600, 260.000],
  ["M9", 177.600, 267.000],
  ["M9", 177.600, 333.000],
  ["M9", 177.600, 340.000],
  ["M9", 177.600, 347.000],
  ["M9", 177.600, 413.000],
  ["M9", 177.600, 420.000],
  ["M9", 177.600, 427.000],
  ["M9", 177.600, 493.000],
  ["M9", 177.600, 500.000],
  ["M9", 177.600, 507.000],
  ["M9", 177.600, 573.000],
  ["M9", 177.600, 580.000],
  ["M9", 177.600, 587.000],
  ["M9", 177.600, 653.000],
  ["M9", 177.600, 660.000],
  ["M9", 177.600, 667.000],
  ["M9", 177.600, 733.000],
  ["M9", 177.600, 740.000],
  ["M9", 177.600, 747.000],
  ["M9", 177.600, 813.000],
  ["M9", 177.600, 820.000],
  ["M9", 177.600, 827.000],
  ["M9", 177.600, 893.000],
  ["M9", 177.600, 900.000],
  ["M9", 177.600, 907.000],
  ["M9", 177.600, 973.000],
  ["M9", 177.600, 980.000],
  ["M9", 177.600, 987.000],
  ["M9", 217.600, 53.000],
  ["M9", 217.600, 60.000],
  ["M9", 217.600, 67.000],
  ["M9", 217.600, 133.000],
  ["M9", 217.600, 140.000],
  ["M9", 217.600, 147.000],
  ["M9", 217.600, 213.000],
  ["M9", 217.600, 220.000],
  ["M9", 217.600, 227.000],
  ["M9", 217.600, 293.000],
  ["M9", 217.600, 300.000],
  ["M9", 217.600, 307.000],
  ["M9", 217.600, 373.000],
  ["M9", 217.600, 380.000],
  ["M9", 217.600, 387.000],
  ["M9", 217.600, 453.000],
  ["M9", 217.600, 460.000],
  ["M9", 217.600, 467.000],
  ["M9", 217.600, 533.000],
  ["M9", 217.600, 540.000],
  ["M9", 217.600, 547.000],
  ["M9", 217.600, 613.000],
  ["M9", 217.600, 620.000],
  ["M9", 217.600, 627.000],
  ["M9", 217.600, 693.000],
  ["M9", 217.600, 700.000],
  ["M9", 217.600, 707.000],
  ["M9", 217.600, 773.000],
  ["M9", 217.600, 780.000],
  ["M9", 217.600, 787.000],
  ["M9", 217.600, 853.000],
  ["M9", 217.600, 860.000],
  ["M9", 217.600, 867.000],
  ["M9", 217.600, 933.000],
  ["M9", 217.600, 940.000],
  ["M9", 217.600, 947.000],
  ["M9", 257.600, 13.000],
  ["M9", 257.600, 20.000],
  ["M9", 257.600, 27.000],
  ["M9", 257.600, 93.000],
  ["M9", 257.600, 100.000],
  ["M9", 257.600, 107.000],
  ["M9", 257.600, 173.000],
  ["M9", 257.600, 180.000],
  ["M9", 257.600, 187.000],
  ["M9", 257.600, 253.000],
  ["M9", 257.600, 260.000],
  ["M9", 257.600, 267.000],
  ["M9", 257.600, 333.000],
  ["M9", 257.600, 340.000],
  ["M9", 257.600, 347.000],
  ["M9", 257.600, 413.000],
  ["M9", 257.600, 420.000],
  ["M9", 257.600, 427.000],
  ["M9", 257.600, 493.000],
  ["M9", 257.600, 500.000],
  ["M9", 257.600, 507.000],
  ["M9", 257.600, 573.000],
  ["M9", 257.600, 580.000],
  ["M9", 257.600, 587.000],
  ["M9", 257.600, 653.000],
  ["M9", 257.600, 660.000],
  ["M9", 257.600, 667.000],
  ["M9", 257.600, 733.000],
  ["M9", 257.600, 740.000],
  ["M9", 257.600, 747.000],
  ["M9", 257.600, 813.000],
  ["M9", 257.600, 820.000],
  ["M9", 257.600, 827.000],
  ["M9", 257.600, 893.000],
  ["M9", 257.600, 900.000],
  ["M9", 257.600, 907.000],
  ["M9", 257.600, 973.000],
  ["M9", 257.600, 980.000],
  ["M9", 257.600, 987.000],
  ["M9", 297.600, 53.000],
  ["M9", 297.600, 60.000],
  ["M9", 297.600, 67.000],
  ["M9", 297.600, 133.000],
  ["M9", 297.600, 140.000],
  ["M9", 297.600, 147.000],
  ["M9", 297.600, 213.000],
  ["M9", 297.600, 220.000],
  ["M9", 297.600, 227.000],
  ["M9", 297.600, 293.000],
  ["M9", 297.600, 300.000],
  ["M9", 297.600, 307.000],
  ["M9", 297.600, 373.000],
  ["M9", 297.600, 380.000],
  ["M9", 297.600, 387.000],
  ["M9", 297.600, 453.000],
  ["M9", 297.600, 460.000],
  ["M9", 297.600, 467.000],
  ["M9", 297.600, 533.000],
  ["M9", 297.600, 540.000],
  ["M9", 297.600, 547.000],
  ["M9", 297.600, 613.000],
  ["M9", 297.600, 620.000],
  ["M9", 297.600, 627.000],
  ["M9", 297.600, 693.000],
  ["M9", 297.600, 700.000],
  ["M9", 297.600, 707.000],
  ["M9", 297.600, 773.000],
  ["M9", 297.600, 780.000],
  ["M9", 297.600, 787.000],
  ["M9", 297.600, 853.000],
  ["M9", 297.600, 860.000],
  ["M9", 297.600, 867.000],
  ["M9", 297.600, 933.000],
  ["M9", 297.600, 940.000],
  ["M9", 297.600, 947.000]
]
sources.VSS = [
  ["M9", 22.400, 53.000],
  ["M9", 22.400, 60.000],
  ["M9", 22.400, 67.000],
  ["M9", 22.400, 133.000],
  ["M9", 22.400, 140.000],
  ["M9", 22.400, 147.000],
  ["M9", 22.400, 213.000],
  ["M9", 22.400, 220.000],
  ["M9", 22.400, 227.000],
  ["M9", 22.400, 293.000],
  ["M9", 22.400, 300.000],
  ["M9", 22.400, 307.000],
  ["M9", 22.400, 373.000],
  ["M9", 22.400, 380.000],
  ["M9", 22.400, 387.000],
  ["M9", 22.400, 453.000],
  ["M9", 22.400, 460.000],
  ["M9", 22.400, 467.000],
  ["M9", 22.400, 533.000],
  ["M9", 22.400, 540.000],
  ["M9", 22.400, 547.000],
  ["M9", 22.400, 613.000],
  ["M9", 22.400, 620.000],
  ["M9", 22.400, 627.000],
  ["M9", 22.400, 693.000],
  ["M9", 22.400, 700.000],
  ["M9", 22.400, 707.000],
  ["M9", 22.400, 773.000],
  ["M9", 22.400, 780.000],
  ["M9", 22.400, 787.000],
  ["M9", 22.400, 853.000],
  ["M9", 22.400, 860.000],
  ["M9", 22.400, 867.000],
  ["M9", 22.400, 933.000],
  ["M9", 22.400, 940.000],
  ["M9", 22.400, 947.000],
  ["M9", 62.400, 13.000],
  ["M9", 62.400, 20.000],
  ["M9", 62.400, 27.000],
  ["M9", 62.400, 93.000],
  ["M9", 62.400, 100.000],
  ["M9", 62.400, 107.000],
  ["M9", 62.400, 173.000],
  ["M9", 62.400, 180.000],
  ["M9", 62.400, 187.000],
  ["M9", 62.400, 253.000],
  ["M9", 62.400, 260.000],
  ["M9", 62.400, 267.000],
  ["M9", 62.400, 333.000],
  ["M9", 62.400, 340.000],
  ["M9", 62.400, 347.000],
  ["M9", 62.400, 413.000],
  ["M9", 62.400, 420.000],
  ["M9", 62.400, 427.000],
  ["M9", 62.400, 493.000],
  ["M9", 62.400, 500.000],
  ["M9", 62.400, 507.000],
  ["M9", 62.400, 573.000],
  ["M9", 62.400, 580.000],
  ["M9", 62.400, 587.000],
  ["M9", 62.400, 653.000],
  ["M9", 62.400, 660.000],
  ["M9", 62.400, 667.000],
  ["M9", 62.400, 733.000],
  ["M9", 62.400, 740.000],
  ["M9", 62.400, 747.000],
  ["M9", 62.400, 813.000],
  ["M9", 62.400, 820.000],
  ["M9", 62.400, 827.000],
  ["M9", 62.400, 893.000],
  ["M9", 62.400, 900.000],
  ["M9", 62.400, 907.000],
  ["M9", 62.400, 973.000],
  ["M9", 62.400, 980.000],
  ["M9", 62.400, 987.000],
  ["M9", 102.400, 53.000],
  ["M9", 102.400, 60.000],
  ["M9", 102.400, 67.000],
  ["M9", 102.400, 133.000],
  ["M9", 102.400, 140.000],
  ["M9", 102.400, 147.000],
  ["M9", 102.400, 213.000],
  ["M9", 102.400, 220.000],
  ["M9", 102.400, 227.000],
  ["M9", 102.400, 293.000],
  ["M9", 102.400, 300.000],
  ["M9", 102.400, 307.000],
  ["M9", 102.400, 373.000],
  ["M9", 102.400, 380.000],
  ["M9", 102.400, 387.000],
  ["M9", 102.400, 453.000],
  ["M9", 102.400, 460.000],
  ["M9", 102.400, 467.000],
  ["M9", 102.400, 533.000],
  ["M9", 102.400, 540.000],
  ["M9", 102.400, 547.000],
  ["M9", 102.400, 613.000],
  ["M9", 102.400, 620.000],
  ["M9", 102.400, 627.000],
  ["M9", 102.400, 693.000],
  ["M9", 102.400, 700.000],
  ["M9", 102.400, 707.000],
  ["M9", 102.400, 773.000],
  ["M9", 102.400, 780.000],
  ["M9", 102.400, 787.000],
  ["M9", 102.400, 853.000],
  ["M9", 102.400, 860.000],
  ["M9", 102.400, 867.000],
  ["M9", 102.400, 933.000],
  ["M9", 102.400, 940.000],
  ["M9", 102.400, 947.000],
  ["M9", 142.400, 13.000],
  ["M9", 142.400, 20.000],
  ["M9", 142.400, 27.000],
  ["M9", 142.400, 93.000],
  ["M9", 142.400, 100.000],
  ["M9", 142.400, 107.000],
  ["M9", 142.400, 173.000],
  ["M9", 142.400, 180.000],
  ["M9", 142.400, 187.000],
  ["M9", 142.400, 253.000],
  ["M9", 142.400, 260.000],
  ["M9", 142.400, 267.000],
  ["M9", 142.400, 333.000],
  ["M9", 142.400, 340.000],
  ["M9", 142.400, 347.000],
  ["M9", 142.400, 413.000],
  ["M9", 142.400, 420.000],
  ["M9", 142.400, 427.000],
  ["M9", 142.400, 493.000],
  ["M9", 142.400, 500.000],
  ["M9", 142.400, 507.000],
  ["M9", 142.400, 573.000],
  ["M9", 142.400, 580.000],
  ["M9", 142.400, 587.000],
  ["M9", 142.400, 653.000],
  ["M9", 142.400, 660.000],
  ["M9", 142.400, 667.000],
  ["M9", 142.400, 733.000],
  ["M9", 142.400, 740.000],
  ["M9", 142.400, 747.000],
  ["M9", 142.400, 813.000],
  ["M9", 142.400, 820.000],
  ["M9", 142.400, 827.000],
  ["M9", 142.400, 893.000],
  ["M9", 142.400, 900.000],
  ["M9", 142.400, 907.000],
  ["M9", 142.400, 973.000],
  ["M9", 142.400, 980.000],
  ["M9", 142.400, 987.000],
  ["M9", 182.400, 53.000],
  ["M9", 182.400, 60.000],
  ["M9", 182.400, 67.000],
  ["M9", 182.400, 133.000],
  ["M9", 182.400, 140.000],
  ["M9", 182.400, 147.000],
  ["M9", 182.400, 213.000],
  ["M9", 182.400, 220.000],
  ["M9", 182.400, 227.000],
  ["M9", 182.400, 293.000],
  ["M9", 182.400, 300.000],
  ["M9", 182.400, 307.000],
  ["M9", 182.400, 373.000],
  ["M9", 182.400, 380.000],
  ["M9", 182.400, 387.000],
  ["M9", 182.400, 453.000],
  ["M9", 182.400, 460.000],
  ["M9", 182.400, 467.000],
  ["M9", 182.400, 533.000],
  ["M9", 182.400, 540.000],
  ["M9", 182.400, 547.000],
  ["M9", 182.400, 613.000],
  ["M9", 182.400, 620.000],
  ["M9", 182.400, 627.000],
  ["M9", 182.400, 693.000],
  ["M9", 182.400, 700.000],
  ["M9", 182.400, 707.000],
  ["M9", 182.400, 773.000],
  ["M9", 182.400, 780.000],
  ["M9", 182.400, 787.000],
  ["M9", 182.400, 853.000],
  ["M9", 182.400, 860.000],
  ["M9", 182.400, 867.000],
  ["M9", 182.400, 933.000],
  ["M9", 182.400, 940.000],
  ["M9", 182.400, 947.000],
  ["M9", 222.400, 13.000],
  ["M9", 222.400, 20.000],
  ["M9", 222.400, 27.000],
  ["M9", 222.400, 93.000],
  ["M9", 222.400, 100.000],
  ["M9", 222.400, 107.000],
  ["M9", 222.400, 173.000],
  ["M9", 222.400, 180.000],
  ["M9", 222.400, 187.000],
  ["M9", 222.400, 253.000],
  ["M9", 222.400, 260.000],
  ["M9", 222.400, 267.000],
  ["M9", 222.400, 333.000],
  ["M9", 222.400, 340.000],
  ["M9", 222.400, 347.000],
  ["M9", 222.400, 413.000],
  ["M9", 222.400, 420.000],
  ["M9", 222.400, 427.000],
  ["M9", 222.400, 493.000],
  ["M9", 222.400, 500.000],
  ["M9", 222.400, 507.000],
  ["M9", 222.400, 573.000],
  ["M9", 222.400, 580.000],
  ["M9", 222.400, 587.000],
  ["M9", 222.400, 653.000],
  ["M9", 222.400, 660.000],
  ["M9", 222.400, 667.000],
  ["M9", 222.400, 733.000],
  ["M9", 222.400, 740.000],
  ["M9", 222.400, 747.000],
  ["M9", 222.400, 813.000],
  ["M9", 222.400, 820.000],
  ["M9", 222.400, 827.000],
  ["M9", 222.400, 893.000],
  ["M9", 222.400, 900.000],
  ["M9", 222.400, 907.000],
  ["M9", 222.400, 973.000],
  ["M9", 222.400, 980.000],
  ["M9", 222.400, 987.000],
  ["M9", 262.400, 53.000],
  ["M9", 262.400, 60.000],
  ["M9", 262.400, 67.000],
  ["M9", 262.400, 133.000],
  ["M9", 262.400, 140.000],
  ["M9", 262.400, 147.000],
  ["M9", 262.400, 213.000],
  ["M9", 262.400, 220.000],
  ["M9", 262.400, 227.000],
  ["M9", 262.400, 293.000],
  ["M9", 262.400, 300.000],
  ["M9", 262.400, 307.000],
  ["M9", 262.400, 373.000],
  ["M9", 262.400, 380.000],
  ["M9", 262.400, 387.000],
  ["M9", 262.400, 453.000],
  ["M9", 262.400, 460.000],
  ["M9", 262.400, 467.000],
  ["M9", 262.400, 533.000],
  ["M9", 262.400, 540.000],
  ["M9", 262.400, 547.000],
  ["M9", 262.400, 613.000],
  ["M9", 262.400, 620.000],
  ["M9", 262.400, 627.000],
  ["M9", 262.400, 693.000],
  ["M9", 262.400, 700.000],
  ["M9", 262.400, 707.000],
  ["M9", 262.400, 773.000],
  ["M9", 262.400, 780.000],
  ["M9", 262.400, 787.000],
  ["M9", 262.400, 853.000],
  ["M9", 262.400, 860.000],
  ["M9", 262.400, 867.000],
  ["M9", 262.400, 933.000],
  ["M9", 262.400, 940.000],
  ["M9", 262.400, 947.000],
  ["M9", 302.400, 13.000],
  ["M9", 302.400, 20.000],
  ["M9", 302.400, 27.000],
  ["M9", 302.400, 93.000],
  ["M9", 302.400, 100.000],
  ["M9", 302.400, 107.000],
  ["M9", 302.400, 173.000],
  ["M9", 302.400, 180.000],
  ["M9", 302.400, 187.000],
  ["M9", 302.400, 253.000],
  ["M9", 302.400, 260.000],
  ["M9", 302.400, 267.000],
  ["M9", 302.400, 333.000],
  ["M9", 302.400, 340.000],
  ["M9", 302.400, 347.000],
  ["M9", 302.400, 413.000],
  ["M9", 302.400, 420.000],
  ["M9", 302.400, 427.000],
  ["M9", 302.400, 493.000],
  ["M9", 302.400, 500.000],
  ["M9", 302.400, 507.000],
  ["M9", 302.400, 573.000],
  ["M9", 302.400, 580.000],
  ["M9", 302.400, 587.000],
  ["M9", 302.400, 653.000],
  ["M9", 302.400, 660.000],
  ["M9", 302.400, 667.000],
  ["M9", 302.400, 733.000],
  ["M9", 302.400, 740.000],
  ["M9", 302.400, 747.000],
  ["M9", 302.400, 813.000],
  ["M9", 302.400, 820.000],
  ["M9", 302.400, 827.000],
  ["M9", 302.400, 893.000],
  ["M9", 302.400, 900.000],
  ["M9", 302.400, 907.000],
  ["M9", 302.400, 973.000],
  ["M9", 302.400, 980.000],
  ["M9", 302.400, 987.000]
]
