# written by scripts/bump_sources.py from the routed DEF: feed points on the M9 straps under 16 um bumps at a 40 um pitch
[power.sources]
VDD = [["M9", 15.08, 8.0], ["M9", 9.88, 8.0], ["M9", 4.68, 8.0], ["M9", 51.48, 8.0], ["M9", 46.28, 8.0], ["M9", 41.08, 8.0], ["M9", 93.08, 8.0], ["M9", 87.88, 8.0], ["M9", 82.68, 8.0], ["M9", 134.68, 8.0], ["M9", 129.48, 8.0], ["M9", 124.28, 8.0], ["M9", 171.08, 8.0], ["M9", 165.88, 8.0], ["M9", 160.68, 8.0], ["M9", 212.68, 8.0], ["M9", 207.48, 8.0], ["M9", 202.28, 8.0], ["M9", 254.28, 8.0], ["M9", 249.08, 8.0], ["M9", 243.88, 8.0], ["M9", 295.88, 8.0], ["M9", 290.68, 8.0], ["M9", 285.48, 8.0], ["M9", 280.28, 8.0], ["M9", 332.28, 8.0], ["M9", 327.08, 8.0], ["M9", 321.88, 8.0], ["M9", 373.88, 8.0], ["M9", 368.68, 8.0], ["M9", 363.48, 8.0], ["M9", 415.48, 8.0], ["M9", 410.28, 8.0], ["M9", 405.08, 8.0], ["M9", 451.88, 8.0], ["M9", 446.68, 8.0], ["M9", 441.48, 8.0], ["M9", 493.48, 8.0], ["M9", 488.28, 8.0], ["M9", 483.08, 8.0], ["M9", 535.08, 8.0], ["M9", 529.88, 8.0], ["M9", 524.68, 8.0], ["M9", 571.48, 8.0], ["M9", 566.28, 8.0], ["M9", 561.08, 8.0], ["M9", 613.08, 8.0], ["M9", 607.88, 8.0], ["M9", 602.68, 8.0], ["M9", 15.08, 48.0], ["M9", 9.88, 48.0], ["M9", 4.68, 48.0], ["M9", 51.48, 48.0], ["M9", 46.28, 48.0], ["M9", 41.08, 48.0], ["M9", 93.08, 48.0], ["M9", 87.88, 48.0], ["M9", 82.68, 48.0], ["M9", 134.68, 48.0], ["M9", 129.48, 48.0], ["M9", 124.28, 48.0], ["M9", 171.08, 48.0], ["M9", 165.88, 48.0], ["M9", 160.68, 48.0], ["M9", 212.68, 48.0], ["M9", 207.48, 48.0], ["M9", 202.28, 48.0], ["M9", 254.28, 48.0], ["M9", 249.08, 48.0], ["M9", 243.88, 48.0], ["M9", 295.88, 48.0], ["M9", 290.68, 48.0], ["M9", 285.48, 48.0], ["M9", 280.28, 48.0], ["M9", 332.28, 48.0], ["M9", 327.08, 48.0], ["M9", 321.88, 48.0], ["M9", 373.88, 48.0], ["M9", 368.68, 48.0], ["M9", 363.48, 48.0], ["M9", 415.48, 48.0], ["M9", 410.28, 48.0], ["M9", 405.08, 48.0], ["M9", 451.88, 48.0], ["M9", 446.68, 48.0], ["M9", 441.48, 48.0], ["M9", 493.48, 48.0], ["M9", 488.28, 48.0], ["M9", 483.08, 48.0], ["M9", 535.08, 48.0], ["M9", 529.88, 48.0], ["M9", 524.68, 48.0], ["M9", 571.48, 48.0], ["M9", 566.28, 48.0], ["M9", 561.08, 48.0], ["M9", 613.08, 48.0], ["M9", 607.88, 48.0], ["M9", 602.68, 48.0], ["M9", 15.08, 88.0], ["M9", 9.88, 88.0], ["M9", 4.68, 88.0], ["M9", 51.48, 88.0], ["M9", 46.28, 88.0], ["M9", 41.08, 88.0], ["M9", 93.08, 88.0], ["M9", 87.88, 88.0], ["M9", 82.68, 88.0], ["M9", 134.68, 88.0], ["M9", 129.48, 88.0], ["M9", 124.28, 88.0], ["M9", 171.08, 88.0], ["M9", 165.88, 88.0], ["M9", 160.68, 88.0], ["M9", 212.68, 88.0], ["M9", 207.48, 88.0], ["M9", 202.28, 88.0], ["M9", 254.28, 88.0], ["M9", 249.08, 88.0], ["M9", 243.88, 88.0], ["M9", 295.88, 88.0], ["M9", 290.68, 88.0], ["M9", 285.48, 88.0], ["M9", 280.28, 88.0], ["M9", 332.28, 88.0], ["M9", 327.08, 88.0], ["M9", 321.88, 88.0], ["M9", 373.88, 88.0], ["M9", 368.68, 88.0], ["M9", 363.48, 88.0], ["M9", 415.48, 88.0], ["M9", 410.28, 88.0], ["M9", 405.08, 88.0], ["M9", 451.88, 88.0], ["M9", 446.68, 88.0], ["M9", 441.48, 88.0], ["M9", 493.48, 88.0], ["M9", 488.28, 88.0], ["M9", 483.08, 88.0], ["M9", 535.08, 88.0], ["M9", 529.88, 88.0], ["M9", 524.68, 88.0], ["M9", 571.48, 88.0], ["M9", 566.28, 88.0], ["M9", 561.08, 88.0], ["M9", 613.08, 88.0], ["M9", 607.88, 88.0], ["M9", 602.68, 88.0], ["M9", 15.08, 128.0], ["M9", 9.88, 128.0], ["M9", 4.68, 128.0], ["M9", 51.48, 128.0], ["M9", 46.28, 128.0], ["M9", 41.08, 128.0], ["M9", 93.08, 128.0], ["M9", 87.88, 128.0], ["M9", 82.68, 128.0], ["M9", 134.68, 128.0], ["M9", 129.48, 128.0], ["M9", 124.28, 128.0], ["M9", 171.08, 128.0], ["M9", 165.88, 128.0], ["M9", 160.68, 128.0], ["M9", 212.68, 128.0], ["M9", 207.48, 128.0], ["M9", 202.28, 128.0], ["M9", 254.28, 128.0], ["M9", 249.08, 128.0], ["M9", 243.88, 128.0], ["M9", 295.88, 128.0], ["M9", 290.68, 128.0], ["M9", 285.48, 128.0], ["M9", 280.28, 128.0], ["M9", 332.28, 128.0], ["M9", 327.08, 128.0], ["M9", 321.88, 128.0], ["M9", 373.88, 128.0], ["M9", 368.68, 128.0], ["M9", 363.48, 128.0], ["M9", 415.48, 128.0], ["M9", 410.28, 128.0], ["M9", 405.08, 128.0], ["M9", 451.88, 128.0], ["M9", 446.68, 128.0], ["M9", 441.48, 128.0], ["M9", 493.48, 128.0], ["M9", 488.28, 128.0], ["M9", 483.08, 128.0], ["M9", 535.08, 128.0], ["M9", 529.88, 128.0], ["M9", 524.68, 128.0], ["M9", 571.48, 128.0], ["M9", 566.28, 128.0], ["M9", 561.08, 128.0], ["M9", 613.08, 128.0], ["M9", 607.88, 128.0], ["M9", 602.68, 128.0]]
VSS = [["M9", 33.28, 28.0], ["M9", 28.08, 28.0], ["M9", 22.88, 28.0], ["M9", 74.88, 28.0], ["M9", 69.68, 28.0], ["M9", 64.48, 28.0], ["M9", 111.28, 28.0], ["M9", 106.08, 28.0], ["M9", 100.88, 28.0], ["M9", 152.88, 28.0], ["M9", 147.68, 28.0], ["M9", 142.48, 28.0], ["M9", 194.48, 28.0], ["M9", 189.28, 28.0], ["M9", 184.08, 28.0], ["M9", 230.88, 28.0], ["M9", 225.68, 28.0], ["M9", 220.48, 28.0], ["M9", 272.48, 28.0], ["M9", 267.28, 28.0], ["M9", 262.08, 28.0], ["M9", 314.08, 28.0], ["M9", 308.88, 28.0], ["M9", 303.68, 28.0], ["M9", 355.68, 28.0], ["M9", 350.48, 28.0], ["M9", 345.28, 28.0], ["M9", 340.08, 28.0], ["M9", 392.08, 28.0], ["M9", 386.88, 28.0], ["M9", 381.68, 28.0], ["M9", 433.68, 28.0], ["M9", 428.48, 28.0], ["M9", 423.28, 28.0], ["M9", 475.28, 28.0], ["M9", 470.08, 28.0], ["M9", 464.88, 28.0], ["M9", 511.68, 28.0], ["M9", 506.48, 28.0], ["M9", 501.28, 28.0], ["M9", 553.28, 28.0], ["M9", 548.08, 28.0], ["M9", 542.88, 28.0], ["M9", 594.88, 28.0], ["M9", 589.68, 28.0], ["M9", 584.48, 28.0], ["M9", 33.28, 68.0], ["M9", 28.08, 68.0], ["M9", 22.88, 68.0], ["M9", 74.88, 68.0], ["M9", 69.68, 68.0], ["M9", 64.48, 68.0], ["M9", 111.28, 68.0], ["M9", 106.08, 68.0], ["M9", 100.88, 68.0], ["M9", 152.88, 68.0], ["M9", 147.68, 68.0], ["M9", 142.48, 68.0], ["M9", 194.48, 68.0], ["M9", 189.28, 68.0], ["M9", 184.08, 68.0], ["M9", 230.88, 68.0], ["M9", 225.68, 68.0], ["M9", 220.48, 68.0], ["M9", 272.48, 68.0], ["M9", 267.28, 68.0], ["M9", 262.08, 68.0], ["M9", 314.08, 68.0], ["M9", 308.88, 68.0], ["M9", 303.68, 68.0], ["M9", 355.68, 68.0], ["M9", 350.48, 68.0], ["M9", 345.28, 68.0], ["M9", 340.08, 68.0], ["M9", 392.08, 68.0], ["M9", 386.88, 68.0], ["M9", 381.68, 68.0], ["M9", 433.68, 68.0], ["M9", 428.48, 68.0], ["M9", 423.28, 68.0], ["M9", 475.28, 68.0], ["M9", 470.08, 68.0], ["M9", 464.88, 68.0], ["M9", 511.68, 68.0], ["M9", 506.48, 68.0], ["M9", 501.28, 68.0], ["M9", 553.28, 68.0], ["M9", 548.08, 68.0], ["M9", 542.88, 68.0], ["M9", 594.88, 68.0], ["M9", 589.68, 68.0], ["M9", 584.48, 68.0], ["M9", 33.28, 108.0], ["M9", 28.08, 108.0], ["M9", 22.88, 108.0], ["M9", 74.88, 108.0], ["M9", 69.68, 108.0], ["M9", 64.48, 108.0], ["M9", 111.28, 108.0], ["M9", 106.08, 108.0], ["M9", 100.88, 108.0], ["M9", 152.88, 108.0], ["M9", 147.68, 108.0], ["M9", 142.48, 108.0], ["M9", 194.48, 108.0], ["M9", 189.28, 108.0], ["M9", 184.08, 108.0], ["M9", 230.88, 108.0], ["M9", 225.68, 108.0], ["M9", 220.48, 108.0], ["M9", 272.48, 108.0], ["M9", 267.28, 108.0], ["M9", 262.08, 108.0], ["M9", 314.08, 108.0], ["M9", 308.88, 108.0], ["M9", 303.68, 108.0], ["M9", 355.68, 108.0], ["M9", 350.48, 108.0], ["M9", 345.28, 108.0], ["M9", 340.08, 108.0], ["M9", 392.08, 108.0], ["M9", 386.88, 108.0], ["M9", 381.68, 108.0], ["M9", 433.68, 108.0], ["M9", 428.48, 108.0], ["M9", 423.28, 108.0], ["M9", 475.28, 108.0], ["M9", 470.08, 108.0], ["M9", 464.88, 108.0], ["M9", 511.68, 108.0], ["M9", 506.48, 108.0], ["M9", 501.28, 108.0], ["M9", 553.28, 108.0], ["M9", 548.08, 108.0], ["M9", 542.88, 108.0], ["M9", 594.88, 108.0], ["M9", 589.68, 108.0], ["M9", 584.48, 108.0]]
