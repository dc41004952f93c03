include = "signoff/aps.limits.toml"
design = "designs/aps.json"
patience = 4

[files]
synth = "build/aps/synth.v"
def = "build/aps/final.def"
gds = "build/aps/final.gds"



# Bumps feed the M9 mesh, whose straps of each net stand 10.8 um apart. Each net's bumps take
# every fourth strap (43.2 um in x), in twelve rows 21.6 um apart, so that neighbouring bumps of
# VDD and VSS are 28 um apart. Over each row of slices VSS takes three rows and VDD two, with
# the two VDD rows of the spine side by side, since the slices' VSS drops more than their VDD
# at the same feed. A 16 um pad lies on its strap along its whole length, so each bump is five
# points on the strap, 4 um apart.
[power]
sources.VDD = [
    ["M9", 8.6, 24.94], ["M9", 8.6, 28.94], ["M9", 8.6, 32.94], ["M9", 8.6, 36.94], ["M9", 8.6, 40.94],
    ["M9", 8.6, 68.14], ["M9", 8.6, 72.14], ["M9", 8.6, 76.14], ["M9", 8.6, 80.14], ["M9", 8.6, 84.14],
    ["M9", 8.6, 111.34], ["M9", 8.6, 115.34], ["M9", 8.6, 119.34], ["M9", 8.6, 123.34], ["M9", 8.6, 127.34],
    ["M9", 8.6, 132.94], ["M9", 8.6, 136.94], ["M9", 8.6, 140.94], ["M9", 8.6, 144.94], ["M9", 8.6, 148.94],
    ["M9", 8.6, 176.14], ["M9", 8.6, 180.14], ["M9", 8.6, 184.14], ["M9", 8.6, 188.14], ["M9", 8.6, 192.14],
    ["M9", 8.6, 219.34], ["M9", 8.6, 223.34], ["M9", 8.6, 227.34], ["M9", 8.6, 231.34], ["M9", 8.6, 235.34],
    ["M9", 51.8, 24.94], ["M9", 51.8, 28.94], ["M9", 51.8, 32.94], ["M9", 51.8, 36.94], ["M9", 51.8, 40.94],
    ["M9", 51.8, 68.14], ["M9", 51.8, 72.14], ["M9", 51.8, 76.14], ["M9", 51.8, 80.14], ["M9", 51.8, 84.14],
    ["M9", 51.8, 111.34], ["M9", 51.8, 115.34], ["M9", 51.8, 119.34], ["M9", 51.8, 123.34], ["M9", 51.8, 127.34],
    ["M9", 51.8, 132.94], ["M9", 51.8, 136.94], ["M9", 51.8, 140.94], ["M9", 51.8, 144.94], ["M9", 51.8, 148.94],
    ["M9", 51.8, 176.14], ["M9", 51.8, 180.14], ["M9", 51.8, 184.14], ["M9", 51.8, 188.14], ["M9", 51.8, 192.14],
    ["M9", 51.8, 219.34], ["M9", 51.8, 223.34], ["M9", 51.8, 227.34], ["M9", 51.8, 231.34], ["M9", 51.8, 235.34],
    ["M9", 95.0, 24.94], ["M9", 95.0, 28.94], ["M9", 95.0, 32.94], ["M9", 95.0, 36.94], ["M9", 95.0, 40.94],
    ["M9", 95.0, 68.14], ["M9", 95.0, 72.14], ["M9", 95.0, 76.14], ["M9", 95.0, 80.14], ["M9", 95.0, 84.14],
    ["M9", 95.0, 111.34], ["M9", 95.0, 115.34], ["M9", 95.0, 119.34], ["M9", 95.0, 123.34], ["M9", 95.0, 127.34],
    ["M9", 95.0, 132.94], ["M9", 95.0, 136.94], ["M9", 95.0, 140.94], ["M9", 95.0, 144.94], ["M9", 95.0, 148.94],
    ["M9", 95.0, 176.14], ["M9", 95.0, 180.14], ["M9", 95.0, 184.14], ["M9", 95.0, 188.14], ["M9", 95.0, 192.14],
    ["M9", 95.0, 219.34], ["M9", 95.0, 223.34], ["M9", 95.0, 227.34], ["M9", 95.0, 231.34], ["M9", 95.0, 235.34],
    ["M9", 138.2, 24.94], ["M9", 138.2, 28.94], ["M9", 138.2, 32.94], ["M9", 138.2, 36.94], ["M9", 138.2, 40.94],
    ["M9", 138.2, 68.14], ["M9", 138.2, 72.14], ["M9", 138.2, 76.14], ["M9", 138.2, 80.14], ["M9", 138.2, 84.14],
    ["M9", 138.2, 111.34], ["M9", 138.2, 115.34], ["M9", 138.2, 119.34], ["M9", 138.2, 123.34], ["M9", 138.2, 127.34],
    ["M9", 138.2, 132.94], ["M9", 138.2, 136.94], ["M9", 138.2, 140.94], ["M9", 138.2, 144.94], ["M9", 138.2, 148.94],
    ["M9", 138.2, 176.14], ["M9", 138.2, 180.14], ["M9", 138.2, 184.14], ["M9", 138.2, 188.14], ["M9", 138.2, 192.14],
    ["M9", 138.2, 219.34], ["M9", 138.2, 223.34], ["M9", 138.2, 227.34], ["M9", 138.2, 231.34], ["M9", 138.2, 235.34],
    ["M9", 181.4, 24.94], ["M9", 181.4, 28.94], ["M9", 181.4, 32.94], ["M9", 181.4, 36.94], ["M9", 181.4, 40.94],
    ["M9", 181.4, 68.14], ["M9", 181.4, 72.14], ["M9", 181.4, 76.14], ["M9", 181.4, 80.14], ["M9", 181.4, 84.14],
    ["M9", 181.4, 111.34], ["M9", 181.4, 115.34], ["M9", 181.4, 119.34], ["M9", 181.4, 123.34], ["M9", 181.4, 127.34],
    ["M9", 181.4, 132.94], ["M9", 181.4, 136.94], ["M9", 181.4, 140.94], ["M9", 181.4, 144.94], ["M9", 181.4, 148.94],
    ["M9", 181.4, 176.14], ["M9", 181.4, 180.14], ["M9", 181.4, 184.14], ["M9", 181.4, 188.14], ["M9", 181.4, 192.14],
    ["M9", 181.4, 219.34], ["M9", 181.4, 223.34], ["M9", 181.4, 227.34], ["M9", 181.4, 231.34], ["M9", 181.4, 235.34],
    ["M9", 224.6, 24.94], ["M9", 224.6, 28.94], ["M9", 224.6, 32.94], ["M9", 224.6, 36.94], ["M9", 224.6, 40.94],
    ["M9", 224.6, 68.14], ["M9", 224.6, 72.14], ["M9", 224.6, 76.14], ["M9", 224.6, 80.14], ["M9", 224.6, 84.14],
    ["M9", 224.6, 111.34], ["M9", 224.6, 115.34], ["M9", 224.6, 119.34], ["M9", 224.6, 123.34], ["M9", 224.6, 127.34],
    ["M9", 224.6, 132.94], ["M9", 224.6, 136.94], ["M9", 224.6, 140.94], ["M9", 224.6, 144.94], ["M9", 224.6, 148.94],
    ["M9", 224.6, 176.14], ["M9", 224.6, 180.14], ["M9", 224.6, 184.14], ["M9", 224.6, 188.14], ["M9", 224.6, 192.14],
    ["M9", 224.6, 219.34], ["M9", 224.6, 223.34], ["M9", 224.6, 227.34], ["M9", 224.6, 231.34], ["M9", 224.6, 235.34],
    ["M9", 267.8, 24.94], ["M9", 267.8, 28.94], ["M9", 267.8, 32.94], ["M9", 267.8, 36.94], ["M9", 267.8, 40.94],
    ["M9", 267.8, 68.14], ["M9", 267.8, 72.14], ["M9", 267.8, 76.14], ["M9", 267.8, 80.14], ["M9", 267.8, 84.14],
    ["M9", 267.8, 111.34], ["M9", 267.8, 115.34], ["M9", 267.8, 119.34], ["M9", 267.8, 123.34], ["M9", 267.8, 127.34],
    ["M9", 267.8, 132.94], ["M9", 267.8, 136.94], ["M9", 267.8, 140.94], ["M9", 267.8, 144.94], ["M9", 267.8, 148.94],
    ["M9", 267.8, 176.14], ["M9", 267.8, 180.14], ["M9", 267.8, 184.14], ["M9", 267.8, 188.14], ["M9", 267.8, 192.14],
    ["M9", 267.8, 219.34], ["M9", 267.8, 223.34], ["M9", 267.8, 227.34], ["M9", 267.8, 231.34], ["M9", 267.8, 235.34],
    ["M9", 311.0, 24.94], ["M9", 311.0, 28.94], ["M9", 311.0, 32.94], ["M9", 311.0, 36.94], ["M9", 311.0, 40.94],
    ["M9", 311.0, 68.14], ["M9", 311.0, 72.14], ["M9", 311.0, 76.14], ["M9", 311.0, 80.14], ["M9", 311.0, 84.14],
    ["M9", 311.0, 111.34], ["M9", 311.0, 115.34], ["M9", 311.0, 119.34], ["M9", 311.0, 123.34], ["M9", 311.0, 127.34],
    ["M9", 311.0, 132.94], ["M9", 311.0, 136.94], ["M9", 311.0, 140.94], ["M9", 311.0, 144.94], ["M9", 311.0, 148.94],
    ["M9", 311.0, 176.14], ["M9", 311.0, 180.14], ["M9", 311.0, 184.14], ["M9", 311.0, 188.14], ["M9", 311.0, 192.14],
    ["M9", 311.0, 219.34], ["M9", 311.0, 223.34], ["M9", 311.0, 227.34], ["M9", 311.0, 231.34], ["M9", 311.0, 235.34],
    ["M9", 354.2, 24.94], ["M9", 354.2, 28.94], ["M9", 354.2, 32.94], ["M9", 354.2, 36.94], ["M9", 354.2, 40.94],
    ["M9", 354.2, 68.14], ["M9", 354.2, 72.14], ["M9", 354.2, 76.14], ["M9", 354.2, 80.14], ["M9", 354.2, 84.14],
    ["M9", 354.2, 111.34], ["M9", 354.2, 115.34], ["M9", 354.2, 119.34], ["M9", 354.2, 123.34], ["M9", 354.2, 127.34],
    ["M9", 354.2, 132.94], ["M9", 354.2, 136.94], ["M9", 354.2, 140.94], ["M9", 354.2, 144.94], ["M9", 354.2, 148.94],
    ["M9", 354.2, 176.14], ["M9", 354.2, 180.14], ["M9", 354.2, 184.14], ["M9", 354.2, 188.14], ["M9", 354.2, 192.14],
    ["M9", 354.2, 219.34], ["M9", 354.2, 223.34], ["M9", 354.2, 227.34], ["M9", 354.2, 231.34], ["M9", 354.2, 235.34],
    ["M9", 397.4, 24.94], ["M9", 397.4, 28.94], ["M9", 397.4, 32.94], ["M9", 397.4, 36.94], ["M9", 397.4, 40.94],
    ["M9", 397.4, 68.14], ["M9", 397.4, 72.14], ["M9", 397.4, 76.14], ["M9", 397.4, 80.14], ["M9", 397.4, 84.14],
    ["M9", 397.4, 111.34], ["M9", 397.4, 115.34], ["M9", 397.4, 119.34], ["M9", 397.4, 123.34], ["M9", 397.4, 127.34],
    ["M9", 397.4, 132.94], ["M9", 397.4, 136.94], ["M9", 397.4, 140.94], ["M9", 397.4, 144.94], ["M9", 397.4, 148.94],
    ["M9", 397.4, 176.14], ["M9", 397.4, 180.14], ["M9", 397.4, 184.14], ["M9", 397.4, 188.14], ["M9", 397.4, 192.14],
    ["M9", 397.4, 219.34], ["M9", 397.4, 223.34], ["M9", 397.4, 227.34], ["M9", 397.4, 231.34], ["M9", 397.4, 235.34],
    ["M9", 440.6, 24.94], ["M9", 440.6, 28.94], ["M9", 440.6, 32.94], ["M9", 440.6, 36.94], ["M9", 440.6, 40.94],
    ["M9", 440.6, 68.14], ["M9", 440.6, 72.14], ["M9", 440.6, 76.14], ["M9", 440.6, 80.14], ["M9", 440.6, 84.14],
    ["M9", 440.6, 111.34], ["M9", 440.6, 115.34], ["M9", 440.6, 119.34], ["M9", 440.6, 123.34], ["M9", 440.6, 127.34],
    ["M9", 440.6, 132.94], ["M9", 440.6, 136.94], ["M9", 440.6, 140.94], ["M9", 440.6, 144.94], ["M9", 440.6, 148.94],
    ["M9", 440.6, 176.14], ["M9", 440.6, 180.14], ["M9", 440.6, 184.14], ["M9", 440.6, 188.14], ["M9", 440.6, 192.14],
    ["M9", 440.6, 219.34], ["M9", 440.6, 223.34], ["M9", 440.6, 227.34], ["M9", 440.6, 231.34], ["M9", 440.6, 235.34],
]
sources.VSS = [
    ["M9", 27.0, 3.34], ["M9", 27.0, 7.34], ["M9", 27.0, 11.34], ["M9", 27.0, 15.34], ["M9", 27.0, 19.34],
    ["M9", 27.0, 46.54], ["M9", 27.0, 50.54], ["M9", 27.0, 54.54], ["M9", 27.0, 58.54], ["M9", 27.0, 62.54],
    ["M9", 27.0, 89.74], ["M9", 27.0, 93.74], ["M9", 27.0, 97.74], ["M9", 27.0, 101.74], ["M9", 27.0, 105.74],
    ["M9", 27.0, 154.54], ["M9", 27.0, 158.54], ["M9", 27.0, 162.54], ["M9", 27.0, 166.54], ["M9", 27.0, 170.54],
    ["M9", 27.0, 197.74], ["M9", 27.0, 201.74], ["M9", 27.0, 205.74], ["M9", 27.0, 209.74], ["M9", 27.0, 213.74],
    ["M9", 27.0, 240.94], ["M9", 27.0, 244.94], ["M9", 27.0, 248.94], ["M9", 27.0, 252.94], ["M9", 27.0, 256.94],
    ["M9", 70.2, 3.34], ["M9", 70.2, 7.34], ["M9", 70.2, 11.34], ["M9", 70.2, 15.34], ["M9", 70.2, 19.34],
    ["M9", 70.2, 46.54], ["M9", 70.2, 50.54], ["M9", 70.2, 54.54], ["M9", 70.2, 58.54], ["M9", 70.2, 62.54],
    ["M9", 70.2, 89.74], ["M9", 70.2, 93.74], ["M9", 70.2, 97.74], ["M9", 70.2, 101.74], ["M9", 70.2, 105.74],
    ["M9", 70.2, 154.54], ["M9", 70.2, 158.54], ["M9", 70.2, 162.54], ["M9", 70.2, 166.54], ["M9", 70.2, 170.54],
    ["M9", 70.2, 197.74], ["M9", 70.2, 201.74], ["M9", 70.2, 205.74], ["M9", 70.2, 209.74], ["M9", 70.2, 213.74],
    ["M9", 70.2, 240.94], ["M9", 70.2, 244.94], ["M9", 70.2, 248.94], ["M9", 70.2, 252.94], ["M9", 70.2, 256.94],
    ["M9", 113.4, 3.34], ["M9", 113.4, 7.34], ["M9", 113.4, 11.34], ["M9", 113.4, 15.34], ["M9", 113.4, 19.34],
    ["M9", 113.4, 46.54], ["M9", 113.4, 50.54], ["M9", 113.4, 54.54], ["M9", 113.4, 58.54], ["M9", 113.4, 62.54],
    ["M9", 113.4, 89.74], ["M9", 113.4, 93.74], ["M9", 113.4, 97.74], ["M9", 113.4, 101.74], ["M9", 113.4, 105.74],
    ["M9", 113.4, 154.54], ["M9", 113.4, 158.54], ["M9", 113.4, 162.54], ["M9", 113.4, 166.54], ["M9", 113.4, 170.54],
    ["M9", 113.4, 197.74], ["M9", 113.4, 201.74], ["M9", 113.4, 205.74], ["M9", 113.4, 209.74], ["M9", 113.4, 213.74],
    ["M9", 113.4, 240.94], ["M9", 113.4, 244.94], ["M9", 113.4, 248.94], ["M9", 113.4, 252.94], ["M9", 113.4, 256.94],
    ["M9", 156.6, 3.34], ["M9", 156.6, 7.34], ["M9", 156.6, 11.34], ["M9", 156.6, 15.34], ["M9", 156.6, 19.34],
    ["M9", 156.6, 46.54], ["M9", 156.6, 50.54], ["M9", 156.6, 54.54], ["M9", 156.6, 58.54], ["M9", 156.6, 62.54],
    ["M9", 156.6, 89.74], ["M9", 156.6, 93.74], ["M9", 156.6, 97.74], ["M9", 156.6, 101.74], ["M9", 156.6, 105.74],
    ["M9", 156.6, 154.54], ["M9", 156.6, 158.54], ["M9", 156.6, 162.54], ["M9", 156.6, 166.54], ["M9", 156.6, 170.54],
    ["M9", 156.6, 197.74], ["M9", 156.6, 201.74], ["M9", 156.6, 205.74], ["M9", 156.6, 209.74], ["M9", 156.6, 213.74],
    ["M9", 156.6, 240.94], ["M9", 156.6, 244.94], ["M9", 156.6, 248.94], ["M9", 156.6, 252.94], ["M9", 156.6, 256.94],
    ["M9", 199.8, 3.34], ["M9", 199.8, 7.34], ["M9", 199.8, 11.34], ["M9", 199.8, 15.34], ["M9", 199.8, 19.34],
    ["M9", 199.8, 46.54], ["M9", 199.8, 50.54], ["M9", 199.8, 54.54], ["M9", 199.8, 58.54], ["M9", 199.8, 62.54],
    ["M9", 199.8, 89.74], ["M9", 199.8, 93.74], ["M9", 199.8, 97.74], ["M9", 199.8, 101.74], ["M9", 199.8, 105.74],
    ["M9", 199.8, 154.54], ["M9", 199.8, 158.54], ["M9", 199.8, 162.54], ["M9", 199.8, 166.54], ["M9", 199.8, 170.54],
    ["M9", 199.8, 197.74], ["M9", 199.8, 201.74], ["M9", 199.8, 205.74], ["M9", 199.8, 209.74], ["M9", 199.8, 213.74],
    ["M9", 199.8, 240.94], ["M9", 199.8, 244.94], ["M9", 199.8, 248.94], ["M9", 199.8, 252.94], ["M9", 199.8, 256.94],
    ["M9", 243.0, 3.34], ["M9", 243.0, 7.34], ["M9", 243.0, 11.34], ["M9", 243.0, 15.34], ["M9", 243.0, 19.34],
    ["M9", 243.0, 46.54], ["M9", 243.0, 50.54], ["M9", 243.0, 54.54], ["M9", 243.0, 58.54], ["M9", 243.0, 62.54],
    ["M9", 243.0, 89.74], ["M9", 243.0, 93.74], ["M9", 243.0, 97.74], ["M9", 243.0, 101.74], ["M9", 243.0, 105.74],
    ["M9", 243.0, 154.54], ["M9", 243.0, 158.54], ["M9", 243.0, 162.54], ["M9", 243.0, 166.54], ["M9", 243.0, 170.54],
    ["M9", 243.0, 197.74], ["M9", 243.0, 201.74], ["M9", 243.0, 205.74], ["M9", 243.0, 209.74], ["M9", 243.0, 213.74],
    ["M9", 243.0, 240.94], ["M9", 243.0, 244.94], ["M9", 243.0, 248.94], ["M9", 243.0, 252.94], ["M9", 243.0, 256.94],
    ["M9", 286.2, 3.34], ["M9", 286.2, 7.34], ["M9", 286.2, 11.34], ["M9", 286.2, 15.34], ["M9", 286.2, 19.34],
    ["M9", 286.2, 46.54], ["M9", 286.2, 50.54], ["M9", 286.2, 54.54], ["M9", 286.2, 58.54], ["M9", 286.2, 62.54],
    ["M9", 286.2, 89.74], ["M9", 286.2, 93.74], ["M9", 286.2, 97.74], ["M9", 286.2, 101.74], ["M9", 286.2, 105.74],
    ["M9", 286.2, 154.54], ["M9", 286.2, 158.54], ["M9", 286.2, 162.54], ["M9", 286.2, 166.54], ["M9", 286.2, 170.54],
    ["M9", 286.2, 197.74], ["M9", 286.2, 201.74], ["M9", 286.2, 205.74], ["M9", 286.2, 209.74], ["M9", 286.2, 213.74],
    ["M9", 286.2, 240.94], ["M9", 286.2, 244.94], ["M9", 286.2, 248.94], ["M9", 286.2, 252.94], ["M9", 286.2, 256.94],
    ["M9", 329.4, 3.34], ["M9", 329.4, 7.34], ["M9", 329.4, 11.34], ["M9", 329.4, 15.34], ["M9", 329.4, 19.34],
    ["M9", 329.4, 46.54], ["M9", 329.4, 50.54], ["M9", 329.4, 54.54], ["M9", 329.4, 58.54], ["M9", 329.4, 62.54],
    ["M9", 329.4, 89.74], ["M9", 329.4, 93.74], ["M9", 329.4, 97.74], ["M9", 329.4, 101.74], ["M9", 329.4, 105.74],
    ["M9", 329.4, 154.54], ["M9", 329.4, 158.54], ["M9", 329.4, 162.54], ["M9", 329.4, 166.54], ["M9", 329.4, 170.54],
    ["M9", 329.4, 197.74], ["M9", 329.4, 201.74], ["M9", 329.4, 205.74], ["M9", 329.4, 209.74], ["M9", 329.4, 213.74],
    ["M9", 329.4, 240.94], ["M9", 329.4, 244.94], ["M9", 329.4, 248.94], ["M9", 329.4, 252.94], ["M9", 329.4, 256.94],
    ["M9", 372.6, 3.34], ["M9", 372.6, 7.34], ["M9", 372.6, 11.34], ["M9", 372.6, 15.34], ["M9", 372.6, 19.34],
    ["M9", 372.6, 46.54], ["M9", 372.6, 50.54], ["M9", 372.6, 54.54], ["M9", 372.6, 58.54], ["M9", 372.6, 62.54],
    ["M9", 372.6, 89.74], ["M9", 372.6, 93.74], ["M9", 372.6, 97.74], ["M9", 372.6, 101.74], ["M9", 372.6, 105.74],
    ["M9", 372.6, 154.54], ["M9", 372.6, 158.54], ["M9", 372.6, 162.54], ["M9", 372.6, 166.54], ["M9", 372.6, 170.54],
    ["M9", 372.6, 197.74], ["M9", 372.6, 201.74], ["M9", 372.6, 205.74], ["M9", 372.6, 209.74], ["M9", 372.6, 213.74],
    ["M9", 372.6, 240.94], ["M9", 372.6, 244.94], ["M9", 372.6, 248.94], ["M9", 372.6, 252.94], ["M9", 372.6, 256.94],
    ["M9", 415.8, 3.34], ["M9", 415.8, 7.34], ["M9", 415.8, 11.34], ["M9", 415.8, 15.34], ["M9", 415.8, 19.34],
    ["M9", 415.8, 46.54], ["M9", 415.8, 50.54], ["M9", 415.8, 54.54], ["M9", 415.8, 58.54], ["M9", 415.8, 62.54],
    ["M9", 415.8, 89.74], ["M9", 415.8, 93.74], ["M9", 415.8, 97.74], ["M9", 415.8, 101.74], ["M9", 415.8, 105.74],
    ["M9", 415.8, 154.54], ["M9", 415.8, 158.54], ["M9", 415.8, 162.54], ["M9", 415.8, 166.54], ["M9", 415.8, 170.54],
    ["M9", 415.8, 197.74], ["M9", 415.8, 201.74], ["M9", 415.8, 205.74], ["M9", 415.8, 209.74], ["M9", 415.8, 213.74],
    ["M9", 415.8, 240.94], ["M9", 415.8, 244.94], ["M9", 415.8, 248.94], ["M9", 415.8, 252.94], ["M9", 415.8, 256.94],
    ["M9", 459.0, 3.34], ["M9", 459.0, 7.34], ["M9", 459.0, 11.34], ["M9", 459.0, 15.34], ["M9", 459.0, 19.34],
    ["M9", 459.0, 46.54], ["M9", 459.0, 50.54], ["M9", 459.0, 54.54], ["M9", 459.0, 58.54], ["M9", 459.0, 62.54],
    ["M9", 459.0, 89.74], ["M9", 459.0, 93.74], ["M9", 459.0, 97.74], ["M9", 459.0, 101.74], ["M9", 459.0, 105.74],
    ["M9", 459.0, 154.54], ["M9", 459.0, 158.54], ["M9", 459.0, 162.54], ["M9", 459.0, 166.54], ["M9", 459.0, 170.54],
    ["M9", 459.0, 197.74], ["M9", 459.0, 201.74], ["M9", 459.0, 205.74], ["M9", 459.0, 209.74], ["M9", 459.0, 213.74],
    ["M9", 459.0, 240.94], ["M9", 459.0, 244.94], ["M9", 459.0, 248.94], ["M9", 459.0, 252.94], ["M9", 459.0, 256.94],
]

[[mode]]
name = "func"
sdc = ["constraints/aps.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aps.sdc"]

[[macro]]
name = "aps_slice"
lef = "build/aps_abstract/aps_slice.lef"
gds = "build/aps_slice/final.gds"
lib = { slow = "build/aps_abstract/aps_slice_slow.lib", typical = "build/aps_abstract/aps_slice_typical.lib", fast = "build/aps_abstract/aps_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after placement, so the RTL leaves its own four chains unconnected"
