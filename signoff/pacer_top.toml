# SUPPLY BUMPS
# Each rail is fed from 16 um bumps on M9 every 50 um, the VSS grid 25 um east of the VDD grid.
# A bump stands over the nearest M9 strap of its net and feeds it along the 16 um that the pad
# covers, at points 1.6 um apart.
[power]
sources.VDD = [
  ["M9", 29.88, 17.8], ["M9", 29.88, 19.4], ["M9", 29.88, 21.0], ["M9", 29.88, 22.6], ["M9", 29.88, 24.2],
  ["M9", 29.88, 25.8], ["M9", 29.88, 27.4], ["M9", 29.88, 29.0], ["M9", 29.88, 30.6], ["M9", 29.88, 32.2],
  ["M9", 29.88, 67.8], ["M9", 29.88, 69.4], ["M9", 29.88, 71.0], ["M9", 29.88, 72.6], ["M9", 29.88, 74.2],
  ["M9", 29.88, 75.8], ["M9", 29.88, 77.4], ["M9", 29.88, 79.0], ["M9", 29.88, 80.6], ["M9", 29.88, 82.2],
  ["M9", 29.88, 117.8], ["M9", 29.88, 119.4], ["M9", 29.88, 121.0], ["M9", 29.88, 122.6], ["M9", 29.88, 124.2],
  ["M9", 29.88, 125.8], ["M9", 29.88, 127.4], ["M9", 29.88, 129.0], ["M9", 29.88, 130.6], ["M9", 29.88, 132.2],
  ["M9", 29.88, 167.8], ["M9", 29.88, 169.4], ["M9", 29.88, 171.0], ["M9", 29.88, 172.6], ["M9", 29.88, 174.2],
  ["M9", 29.88, 175.8], ["M9", 29.88, 177.4], ["M9", 29.88, 179.0], ["M9", 29.88, 180.6], ["M9", 29.88, 182.2],
  ["M9", 29.88, 217.8], ["M9", 29.88, 219.4], ["M9", 29.88, 221.0], ["M9", 29.88, 222.6], ["M9", 29.88, 224.2],
  ["M9", 29.88, 225.8], ["M9", 29.88, 227.4], ["M9", 29.88, 229.0], ["M9", 29.88, 230.6], ["M9", 29.88, 232.2],
  ["M9", 29.88, 267.8], ["M9", 29.88, 269.4], ["M9", 29.88, 271.0], ["M9", 29.88, 272.6], ["M9", 29.88, 274.2],
  ["M9", 29.88, 275.8], ["M9", 29.88, 277.4], ["M9", 29.88, 279.0], ["M9", 29.88, 280.6], ["M9", 29.88, 282.2],
  ["M9", 29.88, 317.8], ["M9", 29.88, 319.4], ["M9", 29.88, 321.0], ["M9", 29.88, 322.6], ["M9", 29.88, 324.2],
  ["M9", 29.88, 325.8], ["M9", 29.88, 327.4], ["M9", 29.88, 329.0], ["M9", 29.88, 330.6], ["M9", 29.88, 332.2],
  ["M9", 73.08, 17.8], ["M9", 73.08, 19.4], ["M9", 73.08, 21.0], ["M9", 73.08, 22.6], ["M9", 73.08, 24.2],
  ["M9", 73.08, 25.8], ["M9", 73.08, 27.4], ["M9", 73.08, 29.0], ["M9", 73.08, 30.6], ["M9", 73.08, 32.2],
  ["M9", 73.08, 67.8], ["M9", 73.08, 69.4], ["M9", 73.08, 71.0], ["M9", 73.08, 72.6], ["M9", 73.08, 74.2],
  ["M9", 73.08, 75.8], ["M9", 73.08, 77.4], ["M9", 73.08, 79.0], ["M9", 73.08, 80.6], ["M9", 73.08, 82.2],
  ["M9", 73.08, 117.8], ["M9", 73.08, 119.4], ["M9", 73.08, 121.0], ["M9", 73.08, 122.6], ["M9", 73.08, 124.2],
  ["M9", 73.08, 125.8], ["M9", 73.08, 127.4], ["M9", 73.08, 129.0], ["M9", 73.08, 130.6], ["M9", 73.08, 132.2],
  ["M9", 73.08, 167.8], ["M9", 73.08, 169.4], ["M9", 73.08, 171.0], ["M9", 73.08, 172.6], ["M9", 73.08, 174.2],
  ["M9", 73.08, 175.8], ["M9", 73.08, 177.4], ["M9", 73.08, 179.0], ["M9", 73.08, 180.6], ["M9", 73.08, 182.2],
  ["M9", 73.08, 217.8], ["M9", 73.08, 219.4], ["M9", 73.08, 221.0], ["M9", 73.08, 222.6], ["M9", 73.08, 224.2],
  ["M9", 73.08, 225.8], ["M9", 73.08, 227.4], ["M9", 73.08, 229.0], ["M9", 73.08, 230.6], ["M9", 73.08, 232.2],
  ["M9", 73.08, 267.8], ["M9", 73.08, 269.4], ["M9", 73.08, 271.0], ["M9", 73.08, 272.6], ["M9", 73.08, 274.2],
  ["M9", 73.08, 275.8], ["M9", 73.08, 277.4], ["M9", 73.08, 279.0], ["M9", 73.08, 280.6], ["M9", 73.08, 282.2],
  ["M9", 73.08, 317.8], ["M9", 73.08, 319.4], ["M9", 73.08, 321.0], ["M9", 73.08, 322.6], ["M9", 73.08, 324.2],
  ["M9", 73.08, 325.8], ["M9", 73.08, 327.4], ["M9", 73.08, 329.0], ["M9", 73.08, 330.6], ["M9", 73.08, 332.2],
  ["M9", 116.28, 17.8], ["M9", 116.28, 19.4], ["M9", 116.28, 21.0], ["M9", 116.28, 22.6], ["M9", 116.28, 24.2],
  ["M9", 116.28, 25.8], ["M9", 116.28, 27.4], ["M9", 116.28, 29.0], ["M9", 116.28, 30.6], ["M9", 116.28, 32.2],
  ["M9", 116.28, 67.8], ["M9", 116.28, 69.4], ["M9", 116.28, 71.0], ["M9", 116.28, 72.6], ["M9", 116.28, 74.2],
  ["M9", 116.28, 75.8], ["M9", 116.28, 77.4], ["M9", 116.28, 79.0], ["M9", 116.28, 80.6], ["M9", 116.28, 82.2],
  ["M9", 116.28, 117.8], ["M9", 116.28, 119.4], ["M9", 116.28, 121.0], ["M9", 116.28, 122.6], ["M9", 116.28, 124.2],
  ["M9", 116.28, 125.8], ["M9", 116.28, 127.4], ["M9", 116.28, 129.0], ["M9", 116.28, 130.6], ["M9", 116.28, 132.2],
  ["M9", 116.28, 167.8], ["M9", 116.28, 169.4], ["M9", 116.28, 171.0], ["M9", 116.28, 172.6], ["M9", 116.28, 174.2],
  ["M9", 116.28, 175.8], ["M9", 116.28, 177.4], ["M9", 116.28, 179.0], ["M9", 116.28, 180.6], ["M9", 116.28, 182.2],
  ["M9", 116.28, 217.8], ["M9", 116.28, 219.4], ["M9", 116.28, 221.0], ["M9", 116.28, 222.6], ["M9", 116.28, 224.2],
  ["M9", 116.28, 225.8], ["M9", 116.28, 227.4], ["M9", 116.28, 229.0], ["M9", 116.28, 230.6], ["M9", 116.28, 232.2],
  ["M9", 116.28, 267.8], ["M9", 116.28, 269.4], ["M9", 116.28, 271.0], ["M9", 116.28, 272.6], ["M9", 116.28, 274.2],
  ["M9", 116.28, 275.8], ["M9", 116.28, 277.4], ["M9", 116.28, 279.0], ["M9", 116.28, 280.6], ["M9", 116.28, 282.2],
  ["M9", 116.28, 317.8], ["M9", 116.28, 319.4], ["M9", 116.28, 321.0], ["M9", 116.28, 322.6], ["M9", 116.28, 324.2],
  ["M9", 116.28, 325.8], ["M9", 116.28, 327.4], ["M9", 116.28, 329.0], ["M9", 116.28, 330.6], ["M9", 116.28, 332.2],
  ["M9", 181.08, 17.8], ["M9", 181.08, 19.4], ["M9", 181.08, 21.0], ["M9", 181.08, 22.6], ["M9", 181.08, 24.2],
  ["M9", 181.08, 25.8], ["M9", 181.08, 27.4], ["M9", 181.08, 29.0], ["M9", 181.08, 30.6], ["M9", 181.08, 32.2],
  ["M9", 181.08, 67.8], ["M9", 181.08, 69.4], ["M9", 181.08, 71.0], ["M9", 181.08, 72.6], ["M9", 181.08, 74.2],
  ["M9", 181.08, 75.8], ["M9", 181.08, 77.4], ["M9", 181.08, 79.0], ["M9", 181.08, 80.6], ["M9", 181.08, 82.2],
  ["M9", 181.08, 117.8], ["M9", 181.08, 119.4], ["M9", 181.08, 121.0], ["M9", 181.08, 122.6], ["M9", 181.08, 124.2],
  ["M9", 181.08, 125.8], ["M9", 181.08, 127.4], ["M9", 181.08, 129.0], ["M9", 181.08, 130.6], ["M9", 181.08, 132.2],
  ["M9", 181.08, 167.8], ["M9", 181.08, 169.4], ["M9", 181.08, 171.0], ["M9", 181.08, 172.6], ["M9", 181.08, 174.2],
  ["M9", 181.08, 175.8], ["M9", 181.08, 177.4], ["M9", 181.08, 179.0], ["M9", 181.08, 180.6], ["M9", 181.08, 182.2],
  ["M9", 181.08, 217.8], ["M9", 181.08, 219.4], ["M9", 181.08, 221.0], ["M9", 181.08, 222.6], ["M9", 181.08, 224.2],
  ["M9", 181.08, 225.8], ["M9", 181.08, 227.4], ["M9", 181.08, 229.0], ["M9", 181.08, 230.6], ["M9", 181.08, 232.2],
  ["M9", 181.08, 267.8], ["M9", 181.08, 269.4], ["M9", 181.08, 271.0], ["M9", 181.08, 272.6], ["M9", 181.08, 274.2],
  ["M9", 181.08, 275.8], ["M9", 181.08, 277.4], ["M9", 181.08, 279.0], ["M9", 181.08, 280.6], ["M9", 181.08, 282.2],
  ["M9", 181.08, 317.8], ["M9", 181.08, 319.4], ["M9", 181.08, 321.0], ["M9", 181.08, 322.6], ["M9", 181.08, 324.2],
  ["M9", 181.08, 325.8], ["M9", 181.08, 327.4], ["M9", 181.08, 329.0], ["M9", 181.08, 330.6], ["M9", 181.08, 332.2],
  ["M9", 224.28, 17.8], ["M9", 224.28, 19.4], ["M9", 224.28, 21.0], ["M9", 224.28, 22.6], ["M9", 224.28, 24.2],
  ["M9", 224.28, 25.8], ["M9", 224.28, 27.4], ["M9", 224.28, 29.0], ["M9", 224.28, 30.6], ["M9", 224.28, 32.2],
  ["M9", 224.28, 67.8], ["M9", 224.28, 69.4], ["M9", 224.28, 71.0], ["M9", 224.28, 72.6], ["M9", 224.28, 74.2],
  ["M9", 224.28, 75.8], ["M9", 224.28, 77.4], ["M9", 224.28, 79.0], ["M9", 224.28, 80.6], ["M9", 224.28, 82.2],
  ["M9", 224.28, 117.8], ["M9", 224.28, 119.4], ["M9", 224.28, 121.0], ["M9", 224.28, 122.6], ["M9", 224.28, 124.2],
  ["M9", 224.28, 125.8], ["M9", 224.28, 127.4], ["M9", 224.28, 129.0], ["M9", 224.28, 130.6], ["M9", 224.28, 132.2],
  ["M9", 224.28, 167.8], ["M9", 224.28, 169.4], ["M9", 224.28, 171.0], ["M9", 224.28, 172.6], ["M9", 224.28, 174.2],
  ["M9", 224.28, 175.8], ["M9", 224.28, 177.4], ["M9", 224.28, 179.0], ["M9", 224.28, 180.6], ["M9", 224.28, 182.2],
  ["M9", 224.28, 217.8], ["M9", 224.28, 219.4], ["M9", 224.28, 221.0], ["M9", 224.28, 222.6], ["M9", 224.28, 224.2],
  ["M9", 224.28, 225.8], ["M9", 224.28, 227.4], ["M9", 224.28, 229.0], ["M9", 224.28, 230.6], ["M9", 224.28, 232.2],
  ["M9", 224.28, 267.8], ["M9", 224.28, 269.4], ["M9", 224.28, 271.0], ["M9", 224.28, 272.6], ["M9", 224.28, 274.2],
  ["M9", 224.28, 275.8], ["M9", 224.28, 277.4], ["M9", 224.28, 279.0], ["M9", 224.28, 280.6], ["M9", 224.28, 282.2],
  ["M9", 224.28, 317.8], ["M9", 224.28, 319.4], ["M9", 224.28, 321.0], ["M9", 224.28, 322.6], ["M9", 224.28, 324.2],
  ["M9", 224.28, 325.8], ["M9", 224.28, 327.4], ["M9", 224.28, 329.0], ["M9", 224.28, 330.6], ["M9", 224.28, 332.2],
  ["M9", 267.48, 17.8], ["M9", 267.48, 19.4], ["M9", 267.48, 21.0], ["M9", 267.48, 22.6], ["M9", 267.48, 24.2],
  ["M9", 267.48, 25.8], ["M9", 267.48, 27.4], ["M9", 267.48, 29.0], ["M9", 267.48, 30.6], ["M9", 267.48, 32.2],
  ["M9", 267.48, 67.8], ["M9", 267.48, 69.4], ["M9", 267.48, 71.0], ["M9", 267.48, 72.6], ["M9", 267.48, 74.2],
  ["M9", 267.48, 75.8], ["M9", 267.48, 77.4], ["M9", 267.48, 79.0], ["M9", 267.48, 80.6], ["M9", 267.48, 82.2],
  ["M9", 267.48, 117.8], ["M9", 267.48, 119.4], ["M9", 267.48, 121.0], ["M9", 267.48, 122.6], ["M9", 267.48, 124.2],
  ["M9", 267.48, 125.8], ["M9", 267.48, 127.4], ["M9", 267.48, 129.0], ["M9", 267.48, 130.6], ["M9", 267.48, 132.2],
  ["M9", 267.48, 167.8], ["M9", 267.48, 169.4], ["M9", 267.48, 171.0], ["M9", 267.48, 172.6], ["M9", 267.48, 174.2],
  ["M9", 267.48, 175.8], ["M9", 267.48, 177.4], ["M9", 267.48, 179.0], ["M9", 267.48, 180.6], ["M9", 267.48, 182.2],
  ["M9", 267.48, 217.8], ["M9", 267.48, 219.4], ["M9", 267.48, 221.0], ["M9", 267.48, 222.6], ["M9", 267.48, 224.2],
  ["M9", 267.48, 225.8], ["M9", 267.48, 227.4], ["M9", 267.48, 229.0], ["M9", 267.48, 230.6], ["M9", 267.48, 232.2],
  ["M9", 267.48, 267.8], ["M9", 267.48, 269.4], ["M9", 267.48, 271.0], ["M9", 267.48, 272.6], ["M9", 267.48, 274.2],
  ["M9", 267.48, 275.8], ["M9", 267.48, 277.4], ["M9", 267.48, 279.0], ["M9", 267.48, 280.6], ["M9", 267.48, 282.2],
  ["M9", 267.48, 317.8], ["M9", 267.48, 319.4], ["M9", 267.48, 321.0], ["M9", 267.48, 322.6], ["M9", 267.48, 324.2],
  ["M9", 267.48, 325.8], ["M9", 267.48, 327.4], ["M9", 267.48, 329.0], ["M9", 267.48, 330.6], ["M9", 267.48, 332.2],
  ["M9", 332.28, 17.8], ["M9", 332.28, 19.4], ["M9", 332.28, 21.0], ["M9", 332.28, 22.6], ["M9", 332.28, 24.2],
  ["M9", 332.28, 25.8], ["M9", 332.28, 27.4], ["M9", 332.28, 29.0], ["M9", 332.28, 30.6], ["M9", 332.28, 32.2],
  ["M9", 332.28, 67.8], ["M9", 332.28, 69.4], ["M9", 332.28, 71.0], ["M9", 332.28, 72.6], ["M9", 332.28, 74.2],
  ["M9", 332.28, 75.8], ["M9", 332.28, 77.4], ["M9", 332.28, 79.0], ["M9", 332.28, 80.6], ["M9", 332.28, 82.2],
  ["M9", 332.28, 117.8], ["M9", 332.28, 119.4], ["M9", 332.28, 121.0], ["M9", 332.28, 122.6], ["M9", 332.28, 124.2],
  ["M9", 332.28, 125.8], ["M9", 332.28, 127.4], ["M9", 332.28, 129.0], ["M9", 332.28, 130.6], ["M9", 332.28, 132.2],
  ["M9", 332.28, 167.8], ["M9", 332.28, 169.4], ["M9", 332.28, 171.0], ["M9", 332.28, 172.6], ["M9", 332.28, 174.2],
  ["M9", 332.28, 175.8], ["M9", 332.28, 177.4], ["M9", 332.28, 179.0], ["M9", 332.28, 180.6], ["M9", 332.28, 182.2],
  ["M9", 332.28, 217.8], ["M9", 332.28, 219.4], ["M9", 332.28, 221.0], ["M9", 332.28, 222.6], ["M9", 332.28, 224.2],
  ["M9", 332.28, 225.8], ["M9", 332.28, 227.4], ["M9", 332.28, 229.0], ["M9", 332.28, 230.6], ["M9", 332.28, 232.2],
  ["M9", 332.28, 267.8], ["M9", 332.28, 269.4], ["M9", 332.28, 271.0], ["M9", 332.28, 272.6], ["M9", 332.28, 274.2],
  ["M9", 332.28, 275.8], ["M9", 332.28, 277.4], ["M9", 332.28, 279.0], ["M9", 332.28, 280.6], ["M9", 332.28, 282.2],
  ["M9", 332.28, 317.8], ["M9", 332.28, 319.4], ["M9", 332.28, 321.0], ["M9", 332.28, 322.6], ["M9", 332.28, 324.2],
  ["M9", 332.28, 325.8], ["M9", 332.28, 327.4], ["M9", 332.28, 329.0], ["M9", 332.28, 330.6], ["M9", 332.28, 332.2],
  ["M9", 375.48, 17.8], ["M9", 375.48, 19.4], ["M9", 375.48, 21.0], ["M9", 375.48, 22.6], ["M9", 375.48, 24.2],
  ["M9", 375.48, 25.8], ["M9", 375.48, 27.4], ["M9", 375.48, 29.0], ["M9", 375.48, 30.6], ["M9", 375.48, 32.2],
  ["M9", 375.48, 67.8], ["M9", 375.48, 69.4], ["M9", 375.48, 71.0], ["M9", 375.48, 72.6], ["M9", 375.48, 74.2],
  ["M9", 375.48, 75.8], ["M9", 375.48, 77.4], ["M9", 375.48, 79.0], ["M9", 375.48, 80.6], ["M9", 375.48, 82.2],
  ["M9", 375.48, 117.8], ["M9", 375.48, 119.4], ["M9", 375.48, 121.0], ["M9", 375.48, 122.6], ["M9", 375.48, 124.2],
  ["M9", 375.48, 125.8], ["M9", 375.48, 127.4], ["M9", 375.48, 129.0], ["M9", 375.48, 130.6], ["M9", 375.48, 132.2],
  ["M9", 375.48, 167.8], ["M9", 375.48, 169.4], ["M9", 375.48, 171.0], ["M9", 375.48, 172.6], ["M9", 375.48, 174.2],
  ["M9", 375.48, 175.8], ["M9", 375.48, 177.4], ["M9", 375.48, 179.0], ["M9", 375.48, 180.6], ["M9", 375.48, 182.2],
  ["M9", 375.48, 217.8], ["M9", 375.48, 219.4], ["M9", 375.48, 221.0], ["M9", 375.48, 222.6], ["M9", 375.48, 224.2],
  ["M9", 375.48, 225.8], ["M9", 375.48, 227.4], ["M9", 375.48, 229.0], ["M9", 375.48, 230.6], ["M9", 375.48, 232.2],
  ["M9", 375.48, 267.8], ["M9", 375.48, 269.4], ["M9", 375.48, 271.0], ["M9", 375.48, 272.6], ["M9", 375.48, 274.2],
  ["M9", 375.48, 275.8], ["M9", 375.48, 277.4], ["M9", 375.48, 279.0], ["M9", 375.48, 280.6], ["M9", 375.48, 282.2],
  ["M9", 375.48, 317.8], ["M9", 375.48, 319.4], ["M9", 375.48, 321.0], ["M9", 375.48, 322.6], ["M9", 375.48, 324.2],
  ["M9", 375.48, 325.8], ["M9", 375.48, 327.4], ["M9", 375.48, 329.0], ["M9", 375.48, 330.6], ["M9", 375.48, 332.2],
  ["M9", 418.68, 17.8], ["M9", 418.68, 19.4], ["M9", 418.68, 21.0], ["M9", 418.68, 22.6], ["M9", 418.68, 24.2],
  ["M9", 418.68, 25.8], ["M9", 418.68, 27.4], ["M9", 418.68, 29.0], ["M9", 418.68, 30.6], ["M9", 418.68, 32.2],
  ["M9", 418.68, 67.8], ["M9", 418.68, 69.4], ["M9", 418.68, 71.0], ["M9", 418.68, 72.6], ["M9", 418.68, 74.2],
  ["M9", 418.68, 75.8], ["M9", 418.68, 77.4], ["M9", 418.68, 79.0], ["M9", 418.68, 80.6], ["M9", 418.68, 82.2],
  ["M9", 418.68, 117.8], ["M9", 418.68, 119.4], ["M9", 418.68, 121.0], ["M9", 418.68, 122.6], ["M9", 418.68, 124.2],
  ["M9", 418.68, 125.8], ["M9", 418.68, 127.4], ["M9", 418.68, 129.0], ["M9", 418.68, 130.6], ["M9", 418.68, 132.2],
  ["M9", 418.68, 167.8], ["M9", 418.68, 169.4], ["M9", 418.68, 171.0], ["M9", 418.68, 172.6], ["M9", 418.68, 174.2],
  ["M9", 418.68, 175.8], ["M9", 418.68, 177.4], ["M9", 418.68, 179.0], ["M9", 418.68, 180.6], ["M9", 418.68, 182.2],
  ["M9", 418.68, 217.8], ["M9", 418.68, 219.4], ["M9", 418.68, 221.0], ["M9", 418.68, 222.6], ["M9", 418.68, 224.2],
  ["M9", 418.68, 225.8], ["M9", 418.68, 227.4], ["M9", 418.68, 229.0], ["M9", 418.68, 230.6], ["M9", 418.68, 232.2],
  ["M9", 418.68, 267.8], ["M9", 418.68, 269.4], ["M9", 418.68, 271.0], ["M9", 418.68, 272.6], ["M9", 418.68, 274.2],
  ["M9", 418.68, 275.8], ["M9", 418.68, 277.4], ["M9", 418.68, 279.0], ["M9", 418.68, 280.6], ["M9", 418.68, 282.2],
  ["M9", 418.68, 317.8], ["M9", 418.68, 319.4], ["M9", 418.68, 321.0], ["M9", 418.68, 322.6], ["M9", 418.68, 324.2],
  ["M9", 418.68, 325.8], ["M9", 418.68, 327.4], ["M9", 418.68, 329.0], ["M9", 418.68, 330.6], ["M9", 418.68, 332.2],
  ["M9", 483.48, 17.8], ["M9", 483.48, 19.4], ["M9", 483.48, 21.0], ["M9", 483.48, 22.6], ["M9", 483.48, 24.2],
  ["M9", 483.48, 25.8], ["M9", 483.48, 27.4], ["M9", 483.48, 29.0], ["M9", 483.48, 30.6], ["M9", 483.48, 32.2],
  ["M9", 483.48, 67.8], ["M9", 483.48, 69.4], ["M9", 483.48, 71.0], ["M9", 483.48, 72.6], ["M9", 483.48, 74.2],
  ["M9", 483.48, 75.8], ["M9", 483.48, 77.4], ["M9", 483.48, 79.0], ["M9", 483.48, 80.6], ["M9", 483.48, 82.2],
  ["M9", 483.48, 117.8], ["M9", 483.48, 119.4], ["M9", 483.48, 121.0], ["M9", 483.48, 122.6], ["M9", 483.48, 124.2],
  ["M9", 483.48, 125.8], ["M9", 483.48, 127.4], ["M9", 483.48, 129.0], ["M9", 483.48, 130.6], ["M9", 483.48, 132.2],
  ["M9", 483.48, 167.8], ["M9", 483.48, 169.4], ["M9", 483.48, 171.0], ["M9", 483.48, 172.6], ["M9", 483.48, 174.2],
  ["M9", 483.48, 175.8], ["M9", 483.48, 177.4], ["M9", 483.48, 179.0], ["M9", 483.48, 180.6], ["M9", 483.48, 182.2],
  ["M9", 483.48, 217.8], ["M9", 483.48, 219.4], ["M9", 483.48, 221.0], ["M9", 483.48, 222.6], ["M9", 483.48, 224.2],
  ["M9", 483.48, 225.8], ["M9", 483.48, 227.4], ["M9", 483.48, 229.0], ["M9", 483.48, 230.6], ["M9", 483.48, 232.2],
  ["M9", 483.48, 267.8], ["M9", 483.48, 269.4], ["M9", 483.48, 271.0], ["M9", 483.48, 272.6], ["M9", 483.48, 274.2],
  ["M9", 483.48, 275.8], ["M9", 483.48, 277.4], ["M9", 483.48, 279.0], ["M9", 483.48, 280.6], ["M9", 483.48, 282.2],
  ["M9", 483.48, 317.8], ["M9", 483.48, 319.4], ["M9", 483.48, 321.0], ["M9", 483.48, 322.6], ["M9", 483.48, 324.2],
  ["M9", 483.48, 325.8], ["M9", 483.48, 327.4], ["M9", 483.48, 329.0], ["M9", 483.48, 330.6], ["M9", 483.48, 332.2],
  ["M9", 526.68, 17.8], ["M9", 526.68, 19.4], ["M9", 526.68, 21.0], ["M9", 526.68, 22.6], ["M9", 526.68, 24.2],
  ["M9", 526.68, 25.8], ["M9", 526.68, 27.4], ["M9", 526.68, 29.0], ["M9", 526.68, 30.6], ["M9", 526.68, 32.2],
  ["M9", 526.68, 67.8], ["M9", 526.68, 69.4], ["M9", 526.68, 71.0], ["M9", 526.68, 72.6], ["M9", 526.68, 74.2],
  ["M9", 526.68, 75.8], ["M9", 526.68, 77.4], ["M9", 526.68, 79.0], ["M9", 526.68, 80.6], ["M9", 526.68, 82.2],
  ["M9", 526.68, 117.8], ["M9", 526.68, 119.4], ["M9", 526.68, 121.0], ["M9", 526.68, 122.6], ["M9", 526.68, 124.2],
  ["M9", 526.68, 125.8], ["M9", 526.68, 127.4], ["M9", 526.68, 129.0], ["M9", 526.68, 130.6], ["M9", 526.68, 132.2],
  ["M9", 526.68, 167.8], ["M9", 526.68, 169.4], ["M9", 526.68, 171.0], ["M9", 526.68, 172.6], ["M9", 526.68, 174.2],
  ["M9", 526.68, 175.8], ["M9", 526.68, 177.4], ["M9", 526.68, 179.0], ["M9", 526.68, 180.6], ["M9", 526.68, 182.2],
  ["M9", 526.68, 217.8], ["M9", 526.68, 219.4], ["M9", 526.68, 221.0], ["M9", 526.68, 222.6], ["M9", 526.68, 224.2],
  ["M9", 526.68, 225.8], ["M9", 526.68, 227.4], ["M9", 526.68, 229.0], ["M9", 526.68, 230.6], ["M9", 526.68, 232.2],
  ["M9", 526.68, 267.8], ["M9", 526.68, 269.4], ["M9", 526.68, 271.0], ["M9", 526.68, 272.6], ["M9", 526.68, 274.2],
  ["M9", 526.68, 275.8], ["M9", 526.68, 277.4], ["M9", 526.68, 279.0], ["M9", 526.68, 280.6], ["M9", 526.68, 282.2],
  ["M9", 526.68, 317.8], ["M9", 526.68, 319.4], ["M9", 526.68, 321.0], ["M9", 526.68, 322.6], ["M9", 526.68, 324.2],
  ["M9", 526.68, 325.8], ["M9", 526.68, 327.4], ["M9", 526.68, 329.0], ["M9", 526.68, 330.6], ["M9", 526.68, 332.2],
]
sources.VSS = [
  ["M9", 48.28, 17.8], ["M9", 48.28, 19.4], ["M9", 48.28, 21.0], ["M9", 48.28, 22.6], ["M9", 48.28, 24.2],
  ["M9", 48.28, 25.8], ["M9", 48.28, 27.4], ["M9", 48.28, 29.0], ["M9", 48.28, 30.6], ["M9", 48.28, 32.2],
  ["M9", 48.28, 67.8], ["M9", 48.28, 69.4], ["M9", 48.28, 71.0], ["M9", 48.28, 72.6], ["M9", 48.28, 74.2],
  ["M9", 48.28, 75.8], ["M9", 48.28, 77.4], ["M9", 48.28, 79.0], ["M9", 48.28, 80.6], ["M9", 48.28, 82.2],
  ["M9", 48.28, 117.8], ["M9", 48.28, 119.4], ["M9", 48.28, 121.0], ["M9", 48.28, 122.6], ["M9", 48.28, 124.2],
  ["M9", 48.28, 125.8], ["M9", 48.28, 127.4], ["M9", 48.28, 129.0], ["M9", 48.28, 130.6], ["M9", 48.28, 132.2],
  ["M9", 48.28, 167.8], ["M9", 48.28, 169.4], ["M9", 48.28, 171.0], ["M9", 48.28, 172.6], ["M9", 48.28, 174.2],
  ["M9", 48.28, 175.8], ["M9", 48.28, 177.4], ["M9", 48.28, 179.0], ["M9", 48.28, 180.6], ["M9", 48.28, 182.2],
  ["M9", 48.28, 217.8], ["M9", 48.28, 219.4], ["M9", 48.28, 221.0], ["M9", 48.28, 222.6], ["M9", 48.28, 224.2],
  ["M9", 48.28, 225.8], ["M9", 48.28, 227.4], ["M9", 48.28, 229.0], ["M9", 48.28, 230.6], ["M9", 48.28, 232.2],
  ["M9", 48.28, 267.8], ["M9", 48.28, 269.4], ["M9", 48.28, 271.0], ["M9", 48.28, 272.6], ["M9", 48.28, 274.2],
  ["M9", 48.28, 275.8], ["M9", 48.28, 277.4], ["M9", 48.28, 279.0], ["M9", 48.28, 280.6], ["M9", 48.28, 282.2],
  ["M9", 48.28, 317.8], ["M9", 48.28, 319.4], ["M9", 48.28, 321.0], ["M9", 48.28, 322.6], ["M9", 48.28, 324.2],
  ["M9", 48.28, 325.8], ["M9", 48.28, 327.4], ["M9", 48.28, 329.0], ["M9", 48.28, 330.6], ["M9", 48.28, 332.2],
  ["M9", 91.48, 17.8], ["M9", 91.48, 19.4], ["M9", 91.48, 21.0], ["M9", 91.48, 22.6], ["M9", 91.48, 24.2],
  ["M9", 91.48, 25.8], ["M9", 91.48, 27.4], ["M9", 91.48, 29.0], ["M9", 91.48, 30.6], ["M9", 91.48, 32.2],
  ["M9", 91.48, 67.8], ["M9", 91.48, 69.4], ["M9", 91.48, 71.0], ["M9", 91.48, 72.6], ["M9", 91.48, 74.2],
  ["M9", 91.48, 75.8], ["M9", 91.48, 77.4], ["M9", 91.48, 79.0], ["M9", 91.48, 80.6], ["M9", 91.48, 82.2],
  ["M9", 91.48, 117.8], ["M9", 91.48, 119.4], ["M9", 91.48, 121.0], ["M9", 91.48, 122.6], ["M9", 91.48, 124.2],
  ["M9", 91.48, 125.8], ["M9", 91.48, 127.4], ["M9", 91.48, 129.0], ["M9", 91.48, 130.6], ["M9", 91.48, 132.2],
  ["M9", 91.48, 167.8], ["M9", 91.48, 169.4], ["M9", 91.48, 171.0], ["M9", 91.48, 172.6], ["M9", 91.48, 174.2],
  ["M9", 91.48, 175.8], ["M9", 91.48, 177.4], ["M9", 91.48, 179.0], ["M9", 91.48, 180.6], ["M9", 91.48, 182.2],
  ["M9", 91.48, 217.8], ["M9", 91.48, 219.4], ["M9", 91.48, 221.0], ["M9", 91.48, 222.6], ["M9", 91.48, 224.2],
  ["M9", 91.48, 225.8], ["M9", 91.48, 227.4], ["M9", 91.48, 229.0], ["M9", 91.48, 230.6], ["M9", 91.48, 232.2],
  ["M9", 91.48, 267.8], ["M9", 91.48, 269.4], ["M9", 91.48, 271.0], ["M9", 91.48, 272.6], ["M9", 91.48, 274.2],
  ["M9", 91.48, 275.8], ["M9", 91.48, 277.4], ["M9", 91.48, 279.0], ["M9", 91.48, 280.6], ["M9", 91.48, 282.2],
  ["M9", 91.48, 317.8], ["M9", 91.48, 319.4], ["M9", 91.48, 321.0], ["M9", 91.48, 322.6], ["M9", 91.48, 324.2],
  ["M9", 91.48, 325.8], ["M9", 91.48, 327.4], ["M9", 91.48, 329.0], ["M9", 91.48, 330.6], ["M9", 91.48, 332.2],
  ["M9", 156.28, 17.8], ["M9", 156.28, 19.4], ["M9", 156.28, 21.0], ["M9", 156.28, 22.6], ["M9", 156.28, 24.2],
  ["M9", 156.28, 25.8], ["M9", 156.28, 27.4], ["M9", 156.28, 29.0], ["M9", 156.28, 30.6], ["M9", 156.28, 32.2],
  ["M9", 156.28, 67.8], ["M9", 156.28, 69.4], ["M9", 156.28, 71.0], ["M9", 156.28, 72.6], ["M9", 156.28, 74.2],
  ["M9", 156.28, 75.8], ["M9", 156.28, 77.4], ["M9", 156.28, 79.0], ["M9", 156.28, 80.6], ["M9", 156.28, 82.2],
  ["M9", 156.28, 117.8], ["M9", 156.28, 119.4], ["M9", 156.28, 121.0], ["M9", 156.28, 122.6], ["M9", 156.28, 124.2],
  ["M9", 156.28, 125.8], ["M9", 156.28, 127.4], ["M9", 156.28, 129.0], ["M9", 156.28, 130.6], ["M9", 156.28, 132.2],
  ["M9", 156.28, 167.8], ["M9", 156.28, 169.4], ["M9", 156.28, 171.0], ["M9", 156.28, 172.6], ["M9", 156.28, 174.2],
  ["M9", 156.28, 175.8], ["M9", 156.28, 177.4], ["M9", 156.28, 179.0], ["M9", 156.28, 180.6], ["M9", 156.28, 182.2],
  ["M9", 156.28, 217.8], ["M9", 156.28, 219.4], ["M9", 156.28, 221.0], ["M9", 156.28, 222.6], ["M9", 156.28, 224.2],
  ["M9", 156.28, 225.8], ["M9", 156.28, 227.4], ["M9", 156.28, 229.0], ["M9", 156.28, 230.6], ["M9", 156.28, 232.2],
  ["M9", 156.28, 267.8], ["M9", 156.28, 269.4], ["M9", 156.28, 271.0], ["M9", 156.28, 272.6], ["M9", 156.28, 274.2],
  ["M9", 156.28, 275.8], ["M9", 156.28, 277.4], ["M9", 156.28, 279.0], ["M9", 156.28, 280.6], ["M9", 156.28, 282.2],
  ["M9", 156.28, 317.8], ["M9", 156.28, 319.4], ["M9", 156.28, 321.0], ["M9", 156.28, 322.6], ["M9", 156.28, 324.2],
  ["M9", 156.28, 325.8], ["M9", 156.28, 327.4], ["M9", 156.28, 329.0], ["M9", 156.28, 330.6], ["M9", 156.28, 332.2],
  ["M9", 199.48, 17.8], ["M9", 199.48, 19.4], ["M9", 199.48, 21.0], ["M9", 199.48, 22.6], ["M9", 199.48, 24.2],
  ["M9", 199.48, 25.8], ["M9", 199.48, 27.4], ["M9", 199.48, 29.0], ["M9", 199.48, 30.6], ["M9", 199.48, 32.2],
  ["M9", 199.48, 67.8], ["M9", 199.48, 69.4], ["M9", 199.48, 71.0], ["M9", 199.48, 72.6], ["M9", 199.48, 74.2],
  ["M9", 199.48, 75.8], ["M9", 199.48, 77.4], ["M9", 199.48, 79.0], ["M9", 199.48, 80.6], ["M9", 199.48, 82.2],
  ["M9", 199.48, 117.8], ["M9", 199.48, 119.4], ["M9", 199.48, 121.0], ["M9", 199.48, 122.6], ["M9", 199.48, 124.2],
  ["M9", 199.48, 125.8], ["M9", 199.48, 127.4], ["M9", 199.48, 129.0], ["M9", 199.48, 130.6], ["M9", 199.48, 132.2],
  ["M9", 199.48, 167.8], ["M9", 199.48, 169.4], ["M9", 199.48, 171.0], ["M9", 199.48, 172.6], ["M9", 199.48, 174.2],
  ["M9", 199.48, 175.8], ["M9", 199.48, 177.4], ["M9", 199.48, 179.0], ["M9", 199.48, 180.6], ["M9", 199.48, 182.2],
  ["M9", 199.48, 217.8], ["M9", 199.48, 219.4], ["M9", 199.48, 221.0], ["M9", 199.48, 222.6], ["M9", 199.48, 224.2],
  ["M9", 199.48, 225.8], ["M9", 199.48, 227.4], ["M9", 199.48, 229.0], ["M9", 199.48, 230.6], ["M9", 199.48, 232.2],
  ["M9", 199.48, 267.8], ["M9", 199.48, 269.4], ["M9", 199.48, 271.0], ["M9", 199.48, 272.6], ["M9", 199.48, 274.2],
  ["M9", 199.48, 275.8], ["M9", 199.48, 277.4], ["M9", 199.48, 279.0], ["M9", 199.48, 280.6], ["M9", 199.48, 282.2],
  ["M9", 199.48, 317.8], ["M9", 199.48, 319.4], ["M9", 199.48, 321.0], ["M9", 199.48, 322.6], ["M9", 199.48, 324.2],
  ["M9", 199.48, 325.8], ["M9", 199.48, 327.4], ["M9", 199.48, 329.0], ["M9", 199.48, 330.6], ["M9", 199.48, 332.2],
  ["M9", 242.68, 17.8], ["M9", 242.68, 19.4], ["M9", 242.68, 21.0], ["M9", 242.68, 22.6], ["M9", 242.68, 24.2],
  ["M9", 242.68, 25.8], ["M9", 242.68, 27.4], ["M9", 242.68, 29.0], ["M9", 242.68, 30.6], ["M9", 242.68, 32.2],
  ["M9", 242.68, 67.8], ["M9", 242.68, 69.4], ["M9", 242.68, 71.0], ["M9", 242.68, 72.6], ["M9", 242.68, 74.2],
  ["M9", 242.68, 75.8], ["M9", 242.68, 77.4], ["M9", 242.68, 79.0], ["M9", 242.68, 80.6], ["M9", 242.68, 82.2],
  ["M9", 242.68, 117.8], ["M9", 242.68, 119.4], ["M9", 242.68, 121.0], ["M9", 242.68, 122.6], ["M9", 242.68, 124.2],
  ["M9", 242.68, 125.8], ["M9", 242.68, 127.4], ["M9", 242.68, 129.0], ["M9", 242.68, 130.6], ["M9", 242.68, 132.2],
  ["M9", 242.68, 167.8], ["M9", 242.68, 169.4], ["M9", 242.68, 171.0], ["M9", 242.68, 172.6], ["M9", 242.68, 174.2],
  ["M9", 242.68, 175.8], ["M9", 242.68, 177.4], ["M9", 242.68, 179.0], ["M9", 242.68, 180.6], ["M9", 242.68, 182.2],
  ["M9", 242.68, 217.8], ["M9", 242.68, 219.4], ["M9", 242.68, 221.0], ["M9", 242.68, 222.6], ["M9", 242.68, 224.2],
  ["M9", 242.68, 225.8], ["M9", 242.68, 227.4], ["M9", 242.68, 229.0], ["M9", 242.68, 230.6], ["M9", 242.68, 232.2],
  ["M9", 242.68, 267.8], ["M9", 242.68, 269.4], ["M9", 242.68, 271.0], ["M9", 242.68, 272.6], ["M9", 242.68, 274.2],
  ["M9", 242.68, 275.8], ["M9", 242.68, 277.4], ["M9", 242.68, 279.0], ["M9", 242.68, 280.6], ["M9", 242.68, 282.2],
  ["M9", 242.68, 317.8], ["M9", 242.68, 319.4], ["M9", 242.68, 321.0], ["M9", 242.68, 322.6], ["M9", 242.68, 324.2],
  ["M9", 242.68, 325.8], ["M9", 242.68, 327.4], ["M9", 242.68, 329.0], ["M9", 242.68, 330.6], ["M9", 242.68, 332.2],
  ["M9", 307.48, 17.8], ["M9", 307.48, 19.4], ["M9", 307.48, 21.0], ["M9", 307.48, 22.6], ["M9", 307.48, 24.2],
  ["M9", 307.48, 25.8], ["M9", 307.48, 27.4], ["M9", 307.48, 29.0], ["M9", 307.48, 30.6], ["M9", 307.48, 32.2],
  ["M9", 307.48, 67.8], ["M9", 307.48, 69.4], ["M9", 307.48, 71.0], ["M9", 307.48, 72.6], ["M9", 307.48, 74.2],
  ["M9", 307.48, 75.8], ["M9", 307.48, 77.4], ["M9", 307.48, 79.0], ["M9", 307.48, 80.6], ["M9", 307.48, 82.2],
  ["M9", 307.48, 117.8], ["M9", 307.48, 119.4], ["M9", 307.48, 121.0], ["M9", 307.48, 122.6], ["M9", 307.48, 124.2],
  ["M9", 307.48, 125.8], ["M9", 307.48, 127.4], ["M9", 307.48, 129.0], ["M9", 307.48, 130.6], ["M9", 307.48, 132.2],
  ["M9", 307.48, 167.8], ["M9", 307.48, 169.4], ["M9", 307.48, 171.0], ["M9", 307.48, 172.6], ["M9", 307.48, 174.2],
  ["M9", 307.48, 175.8], ["M9", 307.48, 177.4], ["M9", 307.48, 179.0], ["M9", 307.48, 180.6], ["M9", 307.48, 182.2],
  ["M9", 307.48, 217.8], ["M9", 307.48, 219.4], ["M9", 307.48, 221.0], ["M9", 307.48, 222.6], ["M9", 307.48, 224.2],
  ["M9", 307.48, 225.8], ["M9", 307.48, 227.4], ["M9", 307.48, 229.0], ["M9", 307.48, 230.6], ["M9", 307.48, 232.2],
  ["M9", 307.48, 267.8], ["M9", 307.48, 269.4], ["M9", 307.48, 271.0], ["M9", 307.48, 272.6], ["M9", 307.48, 274.2],
  ["M9", 307.48, 275.8], ["M9", 307.48, 277.4], ["M9", 307.48, 279.0], ["M9", 307.48, 280.6], ["M9", 307.48, 282.2],
  ["M9", 307.48, 317.8], ["M9", 307.48, 319.4], ["M9", 307.48, 321.0], ["M9", 307.48, 322.6], ["M9", 307.48, 324.2],
  ["M9", 307.48, 325.8], ["M9", 307.48, 327.4], ["M9", 307.48, 329.0], ["M9", 307.48, 330.6], ["M9", 307.48, 332.2],
  ["M9", 350.68, 17.8], ["M9", 350.68, 19.4], ["M9", 350.68, 21.0], ["M9", 350.68, 22.6], ["M9", 350.68, 24.2],
  ["M9", 350.68, 25.8], ["M9", 350.68, 27.4], ["M9", 350.68, 29.0], ["M9", 350.68, 30.6], ["M9", 350.68, 32.2],
  ["M9", 350.68, 67.8], ["M9", 350.68, 69.4], ["M9", 350.68, 71.0], ["M9", 350.68, 72.6], ["M9", 350.68, 74.2],
  ["M9", 350.68, 75.8], ["M9", 350.68, 77.4], ["M9", 350.68, 79.0], ["M9", 350.68, 80.6], ["M9", 350.68, 82.2],
  ["M9", 350.68, 117.8], ["M9", 350.68, 119.4], ["M9", 350.68, 121.0], ["M9", 350.68, 122.6], ["M9", 350.68, 124.2],
  ["M9", 350.68, 125.8], ["M9", 350.68, 127.4], ["M9", 350.68, 129.0], ["M9", 350.68, 130.6], ["M9", 350.68, 132.2],
  ["M9", 350.68, 167.8], ["M9", 350.68, 169.4], ["M9", 350.68, 171.0], ["M9", 350.68, 172.6], ["M9", 350.68, 174.2],
  ["M9", 350.68, 175.8], ["M9", 350.68, 177.4], ["M9", 350.68, 179.0], ["M9", 350.68, 180.6], ["M9", 350.68, 182.2],
  ["M9", 350.68, 217.8], ["M9", 350.68, 219.4], ["M9", 350.68, 221.0], ["M9", 350.68, 222.6], ["M9", 350.68, 224.2],
  ["M9", 350.68, 225.8], ["M9", 350.68, 227.4], ["M9", 350.68, 229.0], ["M9", 350.68, 230.6], ["M9", 350.68, 232.2],
  ["M9", 350.68, 267.8], ["M9", 350.68, 269.4], ["M9", 350.68, 271.0], ["M9", 350.68, 272.6], ["M9", 350.68, 274.2],
  ["M9", 350.68, 275.8], ["M9", 350.68, 277.4], ["M9", 350.68, 279.0], ["M9", 350.68, 280.6], ["M9", 350.68, 282.2],
  ["M9", 350.68, 317.8], ["M9", 350.68, 319.4], ["M9", 350.68, 321.0], ["M9", 350.68, 322.6], ["M9", 350.68, 324.2],
  ["M9", 350.68, 325.8], ["M9", 350.68, 327.4], ["M9", 350.68, 329.0], ["M9", 350.68, 330.6], ["M9", 350.68, 332.2],
  ["M9", 393.88, 17.8], ["M9", 393.88, 19.4], ["M9", 393.88, 21.0], ["M9", 393.88, 22.6], ["M9", 393.88, 24.2],
  ["M9", 393.88, 25.8], ["M9", 393.88, 27.4], ["M9", 393.88, 29.0], ["M9", 393.88, 30.6], ["M9", 393.88, 32.2],
  ["M9", 393.88, 67.8], ["M9", 393.88, 69.4], ["M9", 393.88, 71.0], ["M9", 393.88, 72.6], ["M9", 393.88, 74.2],
  ["M9", 393.88, 75.8], ["M9", 393.88, 77.4], ["M9", 393.88, 79.0], ["M9", 393.88, 80.6], ["M9", 393.88, 82.2],
  ["M9", 393.88, 117.8], ["M9", 393.88, 119.4], ["M9", 393.88, 121.0], ["M9", 393.88, 122.6], ["M9", 393.88, 124.2],
  ["M9", 393.88, 125.8], ["M9", 393.88, 127.4], ["M9", 393.88, 129.0], ["M9", 393.88, 130.6], ["M9", 393.88, 132.2],
  ["M9", 393.88, 167.8], ["M9", 393.88, 169.4], ["M9", 393.88, 171.0], ["M9", 393.88, 172.6], ["M9", 393.88, 174.2],
  ["M9", 393.88, 175.8], ["M9", 393.88, 177.4], ["M9", 393.88, 179.0], ["M9", 393.88, 180.6], ["M9", 393.88, 182.2],
  ["M9", 393.88, 217.8], ["M9", 393.88, 219.4], ["M9", 393.88, 221.0], ["M9", 393.88, 222.6], ["M9", 393.88, 224.2],
  ["M9", 393.88, 225.8], ["M9", 393.88, 227.4], ["M9", 393.88, 229.0], ["M9", 393.88, 230.6], ["M9", 393.88, 232.2],
  ["M9", 393.88, 267.8], ["M9", 393.88, 269.4], ["M9", 393.88, 271.0], ["M9", 393.88, 272.6], ["M9", 393.88, 274.2],
  ["M9", 393.88, 275.8], ["M9", 393.88, 277.4], ["M9", 393.88, 279.0], ["M9", 393.88, 280.6], ["M9", 393.88, 282.2],
  ["M9", 393.88, 317.8], ["M9", 393.88, 319.4], ["M9", 393.88, 321.0], ["M9", 393.88, 322.6], ["M9", 393.88, 324.2],
  ["M9", 393.88, 325.8], ["M9", 393.88, 327.4], ["M9", 393.88, 329.0], ["M9", 393.88, 330.6], ["M9", 393.88, 332.2],
  ["M9", 458.68, 17.8], ["M9", 458.68, 19.4], ["M9", 458.68, 21.0], ["M9", 458.68, 22.6], ["M9", 458.68, 24.2],
  ["M9", 458.68, 25.8], ["M9", 458.68, 27.4], ["M9", 458.68, 29.0], ["M9", 458.68, 30.6], ["M9", 458.68, 32.2],
  ["M9", 458.68, 67.8], ["M9", 458.68, 69.4], ["M9", 458.68, 71.0], ["M9", 458.68, 72.6], ["M9", 458.68, 74.2],
  ["M9", 458.68, 75.8], ["M9", 458.68, 77.4], ["M9", 458.68, 79.0], ["M9", 458.68, 80.6], ["M9", 458.68, 82.2],
  ["M9", 458.68, 117.8], ["M9", 458.68, 119.4], ["M9", 458.68, 121.0], ["M9", 458.68, 122.6], ["M9", 458.68, 124.2],
  ["M9", 458.68, 125.8], ["M9", 458.68, 127.4], ["M9", 458.68, 129.0], ["M9", 458.68, 130.6], ["M9", 458.68, 132.2],
  ["M9", 458.68, 167.8], ["M9", 458.68, 169.4], ["M9", 458.68, 171.0], ["M9", 458.68, 172.6], ["M9", 458.68, 174.2],
  ["M9", 458.68, 175.8], ["M9", 458.68, 177.4], ["M9", 458.68, 179.0], ["M9", 458.68, 180.6], ["M9", 458.68, 182.2],
  ["M9", 458.68, 217.8], ["M9", 458.68, 219.4], ["M9", 458.68, 221.0], ["M9", 458.68, 222.6], ["M9", 458.68, 224.2],
  ["M9", 458.68, 225.8], ["M9", 458.68, 227.4], ["M9", 458.68, 229.0], ["M9", 458.68, 230.6], ["M9", 458.68, 232.2],
  ["M9", 458.68, 267.8], ["M9", 458.68, 269.4], ["M9", 458.68, 271.0], ["M9", 458.68, 272.6], ["M9", 458.68, 274.2],
  ["M9", 458.68, 275.8], ["M9", 458.68, 277.4], ["M9", 458.68, 279.0], ["M9", 458.68, 280.6], ["M9", 458.68, 282.2],
  ["M9", 458.68, 317.8], ["M9", 458.68, 319.4], ["M9", 458.68, 321.0], ["M9", 458.68, 322.6], ["M9", 458.68, 324.2],
  ["M9", 458.68, 325.8], ["M9", 458.68, 327.4], ["M9", 458.68, 329.0], ["M9", 458.68, 330.6], ["M9", 458.68, 332.2],
  ["M9", 501.88, 17.8], ["M9", 501.88, 19.4], ["M9", 501.88, 21.0], ["M9", 501.88, 22.6], ["M9", 501.88, 24.2],
  ["M9", 501.88, 25.8], ["M9", 501.88, 27.4], ["M9", 501.88, 29.0], ["M9", 501.88, 30.6], ["M9", 501.88, 32.2],
  ["M9", 501.88, 67.8], ["M9", 501.88, 69.4], ["M9", 501.88, 71.0], ["M9", 501.88, 72.6], ["M9", 501.88, 74.2],
  ["M9", 501.88, 75.8], ["M9", 501.88, 77.4], ["M9", 501.88, 79.0], ["M9", 501.88, 80.6], ["M9", 501.88, 82.2],
  ["M9", 501.88, 117.8], ["M9", 501.88, 119.4], ["M9", 501.88, 121.0], ["M9", 501.88, 122.6], ["M9", 501.88, 124.2],
  ["M9", 501.88, 125.8], ["M9", 501.88, 127.4], ["M9", 501.88, 129.0], ["M9", 501.88, 130.6], ["M9", 501.88, 132.2],
  ["M9", 501.88, 167.8], ["M9", 501.88, 169.4], ["M9", 501.88, 171.0], ["M9", 501.88, 172.6], ["M9", 501.88, 174.2],
  ["M9", 501.88, 175.8], ["M9", 501.88, 177.4], ["M9", 501.88, 179.0], ["M9", 501.88, 180.6], ["M9", 501.88, 182.2],
  ["M9", 501.88, 217.8], ["M9", 501.88, 219.4], ["M9", 501.88, 221.0], ["M9", 501.88, 222.6], ["M9", 501.88, 224.2],
  ["M9", 501.88, 225.8], ["M9", 501.88, 227.4], ["M9", 501.88, 229.0], ["M9", 501.88, 230.6], ["M9", 501.88, 232.2],
  ["M9", 501.88, 267.8], ["M9", 501.88, 269.4], ["M9", 501.88, 271.0], ["M9", 501.88, 272.6], ["M9", 501.88, 274.2],
  ["M9", 501.88, 275.8], ["M9", 501.88, 277.4], ["M9", 501.88, 279.0], ["M9", 501.88, 280.6], ["M9", 501.88, 282.2],
  ["M9", 501.88, 317.8], ["M9", 501.88, 319.4], ["M9", 501.88, 321.0], ["M9", 501.88, 322.6], ["M9", 501.88, 324.2],
  ["M9", 501.88, 325.8], ["M9", 501.88, 327.4], ["M9", 501.88, 329.0], ["M9", 501.88, 330.6], ["M9", 501.88, 332.2],
]

# Each slice draws the power of its own sign-off run (slice_signoff_3), so that the top's drop
# holds whether or not that run's report is in the build folder.
macro_mw.pacer_slice = 50.8

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pacer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pacer.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# The slice views and the slice run that the levels check reads are [vars] of each top configuration.
[[macro]]
name = "pacer_slice"
lef = "$slice_views/pacer_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/pacer_slice_slow.lib", typical = "$slice_views/pacer_slice_typical.lib", fast = "$slice_views/pacer_slice_fast.lib" }
report = "$slice_signoff/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into two clk chains and one pclk chain after the first global placement; the slices bring their own chains"

# CROSSINGS IN SHIFT
# Every crossing is judged in the function alone. While the chains shift, scan_en opens every
# clock gate and the scan flops take SI, so no crossing scheme holds there.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "u_handshake.request_toggle", "u_handshake.acknowledge_toggle", "u_handshake.pclk_in_reset", "init_done"]
modes = ["shift"]
reason = "in shift the crossings carry no function: each chain shifts on one clock, and no chain crosses between clk and pclk"

# RESETS
# The pins reach only the four reset synchronizers. The copy of each reset in the other domain
# passes two ordinary flops there before any logic reads it, so it asserts synchronously there.
# In its own domain a synchronizer's output also gates that domain's outputs, which fall with the
# pin: cmd_ready and dep_valid with rst_n, and from release 1.4 on pready, pslverr and prdata with
# presetn.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through a two-flop reset synchronizer in each of the two domains; outputs gated by a synchronizer's output fall asynchronously with the pin, which the interface states"

# APB HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request_toggle", "u_handshake.acknowledge_toggle", "u_handshake.pclk_in_reset", "init_done"]
modes = ["func"]
reason = "request and acknowledge toggles, the registered reset of the handshake's pclk end and the init done level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.request_write", "u_handshake.request_index", "u_handshake.request_value", "u_handshake.u_read_value.q"]
modes = ["func"]
reason = "held stable from the request toggle until the acknowledge returns, and read only after the synchronized toggle; from release 1.4 on the read value and the acknowledge also hold through a main reset and clear only with the pclk end's reset, while in releases 1.0 to 1.3 a main reset clears them while the pclk end can still read them"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "paddr[0]", "paddr[1]", "pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]",
  "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]",
  "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]",
  "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
  "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]",
  "pwdata[31]"
]
reason = "registers are decoded from paddr[11:2] and CTRL holds only bit 0, so the byte address and the other write data bits are ignored, as the APB register table says"
