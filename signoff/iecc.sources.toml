# Bump points of the top level, written by scripts/power_sources.py from the floorplans
[power.sources]
VDD = [
    ["M9", 37.84, 165.315],
    ["M9", 37.84, 168.315],
    ["M9", 37.84, 171.315],
    ["M9", 37.84, 174.315],
    ["M9", 37.84, 177.315],
    ["M9", 34.64, 165.315],
    ["M9", 34.64, 168.315],
    ["M9", 34.64, 171.315],
    ["M9", 34.64, 174.315],
    ["M9", 34.64, 177.315],
    ["M9", 31.44, 165.315],
    ["M9", 31.44, 168.315],
    ["M9", 31.44, 171.315],
    ["M9", 31.44, 174.315],
    ["M9", 31.44, 177.315],
    ["M9", 28.24, 165.315],
    ["M9", 28.24, 168.315],
    ["M9", 28.24, 171.315],
    ["M9", 28.24, 174.315],
    ["M9", 28.24, 177.315],
    ["M9", 25.04, 165.315],
    ["M9", 25.04, 168.315],
    ["M9", 25.04, 171.315],
    ["M9", 25.04, 174.315],
    ["M9", 25.04, 177.315],
    ["M9", 137.84, 165.315],
    ["M9", 137.84, 168.315],
    ["M9", 137.84, 171.315],
    ["M9", 137.84, 174.315],
    ["M9", 137.84, 177.315],
    ["M9", 134.64, 165.315],
    ["M9", 134.64, 168.315],
    ["M9", 134.64, 171.315],
    ["M9", 134.64, 174.315],
    ["M9", 134.64, 177.315],
    ["M9", 131.44, 165.315],
    ["M9", 131.44, 168.315],
    ["M9", 131.44, 171.315],
    ["M9", 131.44, 174.315],
    ["M9", 131.44, 177.315],
    ["M9", 128.24, 165.315],
    ["M9", 128.24, 168.315],
    ["M9", 128.24, 171.315],
    ["M9", 128.24, 174.315],
    ["M9", 128.24, 177.315],
    ["M9", 125.04, 165.315],
    ["M9", 125.04, 168.315],
    ["M9", 125.04, 171.315],
    ["M9", 125.04, 174.315],
    ["M9", 125.04, 177.315],
    ["M9", 237.84, 165.315],
    ["M9", 237.84, 168.315],
    ["M9", 237.84, 171.315],
    ["M9", 237.84, 174.315],
    ["M9", 237.84, 177.315],
    ["M9", 234.64, 165.315],
    ["M9", 234.64, 168.315],
    ["M9", 234.64, 171.315],
    ["M9", 234.64, 174.315],
    ["M9", 234.64, 177.315],
    ["M9", 231.44, 165.315],
    ["M9", 231.44, 168.315],
    ["M9", 231.44, 171.315],
    ["M9", 231.44, 174.315],
    ["M9", 231.44, 177.315],
    ["M9", 228.24, 165.315],
    ["M9", 228.24, 168.315],
    ["M9", 228.24, 171.315],
    ["M9", 228.24, 174.315],
    ["M9", 228.24, 177.315],
    ["M9", 225.04, 165.315],
    ["M9", 225.04, 168.315],
    ["M9", 225.04, 171.315],
    ["M9", 225.04, 174.315],
    ["M9", 225.04, 177.315],
    ["M9", 337.84, 165.315],
    ["M9", 337.84, 168.315],
    ["M9", 337.84, 171.315],
    ["M9", 337.84, 174.315],
    ["M9", 337.84, 177.315],
    ["M9", 334.64, 165.315],
    ["M9", 334.64, 168.315],
    ["M9", 334.64, 171.315],
    ["M9", 334.64, 174.315],
    ["M9", 334.64, 177.315],
    ["M9", 331.44, 165.315],
    ["M9", 331.44, 168.315],
    ["M9", 331.44, 171.315],
    ["M9", 331.44, 174.315],
    ["M9", 331.44, 177.315],
    ["M9", 328.24, 165.315],
    ["M9", 328.24, 168.315],
    ["M9", 328.24, 171.315],
    ["M9", 328.24, 174.315],
    ["M9", 328.24, 177.315],
    ["M9", 325.04, 165.315],
    ["M9", 325.04, 168.315],
    ["M9", 325.04, 171.315],
    ["M9", 325.04, 174.315],
    ["M9", 325.04, 177.315],
]
VDD_ECC = [
    ["M9", 37.84, 115.315],
    ["M9", 37.84, 118.315],
    ["M9", 37.84, 121.315],
    ["M9", 37.84, 124.315],
    ["M9", 37.84, 127.315],
    ["M9", 34.64, 115.315],
    ["M9", 34.64, 118.315],
    ["M9", 34.64, 121.315],
    ["M9", 34.64, 124.315],
    ["M9", 34.64, 127.315],
    ["M9", 31.44, 115.315],
    ["M9", 31.44, 118.315],
    ["M9", 31.44, 121.315],
    ["M9", 31.44, 124.315],
    ["M9", 31.44, 127.315],
    ["M9", 28.24, 115.315],
    ["M9", 28.24, 118.315],
    ["M9", 28.24, 121.315],
    ["M9", 28.24, 124.315],
    ["M9", 28.24, 127.315],
    ["M9", 25.04, 115.315],
    ["M9", 25.04, 118.315],
    ["M9", 25.04, 121.315],
    ["M9", 25.04, 124.315],
    ["M9", 25.04, 127.315],
    ["M9", 137.84, 115.315],
    ["M9", 137.84, 118.315],
    ["M9", 137.84, 121.315],
    ["M9", 137.84, 124.315],
    ["M9", 137.84, 127.315],
    ["M9", 134.64, 115.315],
    ["M9", 134.64, 118.315],
    ["M9", 134.64, 121.315],
    ["M9", 134.64, 124.315],
    ["M9", 134.64, 127.315],
    ["M9", 131.44, 115.315],
    ["M9", 131.44, 118.315],
    ["M9", 131.44, 121.315],
    ["M9", 131.44, 124.315],
    ["M9", 131.44, 127.315],
    ["M9", 128.24, 115.315],
    ["M9", 128.24, 118.315],
    ["M9", 128.24, 121.315],
    ["M9", 128.24, 124.315],
    ["M9", 128.24, 127.315],
    ["M9", 125.04, 115.315],
    ["M9", 125.04, 118.315],
    ["M9", 125.04, 121.315],
    ["M9", 125.04, 124.315],
    ["M9", 125.04, 127.315],
    ["M9", 237.84, 115.315],
    ["M9", 237.84, 118.315],
    ["M9", 237.84, 121.315],
    ["M9", 237.84, 124.315],
    ["M9", 237.84, 127.315],
    ["M9", 234.64, 115.315],
    ["M9", 234.64, 118.315],
    ["M9", 234.64, 121.315],
    ["M9", 234.64, 124.315],
    ["M9", 234.64, 127.315],
    ["M9", 231.44, 115.315],
    ["M9", 231.44, 118.315],
    ["M9", 231.44, 121.315],
    ["M9", 231.44, 124.315],
    ["M9", 231.44, 127.315],
    ["M9", 228.24, 115.315],
    ["M9", 228.24, 118.315],
    ["M9", 228.24, 121.315],
    ["M9", 228.24, 124.315],
    ["M9", 228.24, 127.315],
    ["M9", 225.04, 115.315],
    ["M9", 225.04, 118.315],
    ["M9", 225.04, 121.315],
    ["M9", 225.04, 124.315],
    ["M9", 225.04, 127.315],
    ["M9", 337.84, 115.315],
    ["M9", 337.84, 118.315],
    ["M9", 337.84, 121.315],
    ["M9", 337.84, 124.315],
    ["M9", 337.84, 127.315],
    ["M9", 334.64, 115.315],
    ["M9", 334.64, 118.315],
    ["M9", 334.64, 121.315],
    ["M9", 334.64, 124.315],
    ["M9", 334.64, 127.315],
    ["M9", 331.44, 115.315],
    ["M9", 331.44, 118.315],
    ["M9", 331.44, 121.315],
    ["M9", 331.44, 124.315],
    ["M9", 331.44, 127.315],
    ["M9", 328.24, 115.315],
    ["M9", 328.24, 118.315],
    ["M9", 328.24, 121.315],
    ["M9", 328.24, 124.315],
    ["M9", 328.24, 127.315],
    ["M9", 325.04, 115.315],
    ["M9", 325.04, 118.315],
    ["M9", 325.04, 121.315],
    ["M9", 325.04, 124.315],
    ["M9", 325.04, 127.315],
    ["M9", 37.84, 65.315],
    ["M9", 37.84, 68.315],
    ["M9", 37.84, 71.315],
    ["M9", 37.84, 74.315],
    ["M9", 37.84, 77.315],
    ["M9", 34.64, 65.315],
    ["M9", 34.64, 68.315],
    ["M9", 34.64, 71.315],
    ["M9", 34.64, 74.315],
    ["M9", 34.64, 77.315],
    ["M9", 31.44, 65.315],
    ["M9", 31.44, 68.315],
    ["M9", 31.44, 71.315],
    ["M9", 31.44, 74.315],
    ["M9", 31.44, 77.315],
    ["M9", 28.24, 65.315],
    ["M9", 28.24, 68.315],
    ["M9", 28.24, 71.315],
    ["M9", 28.24, 74.315],
    ["M9", 28.24, 77.315],
    ["M9", 25.04, 65.315],
    ["M9", 25.04, 68.315],
    ["M9", 25.04, 71.315],
    ["M9", 25.04, 74.315],
    ["M9", 25.04, 77.315],
    ["M9", 137.84, 65.315],
    ["M9", 137.84, 68.315],
    ["M9", 137.84, 71.315],
    ["M9", 137.84, 74.315],
    ["M9", 137.84, 77.315],
    ["M9", 134.64, 65.315],
    ["M9", 134.64, 68.315],
    ["M9", 134.64, 71.315],
    ["M9", 134.64, 74.315],
    ["M9", 134.64, 77.315],
    ["M9", 131.44, 65.315],
    ["M9", 131.44, 68.315],
    ["M9", 131.44, 71.315],
    ["M9", 131.44, 74.315],
    ["M9", 131.44, 77.315],
    ["M9", 128.24, 65.315],
    ["M9", 128.24, 68.315],
    ["M9", 128.24, 71.315],
    ["M9", 128.24, 74.315],
    ["M9", 128.24, 77.315],
    ["M9", 125.04, 65.315],
    ["M9", 125.04, 68.315],
    ["M9", 125.04, 71.315],
    ["M9", 125.04, 74.315],
    ["M9", 125.04, 77.315],
    ["M9", 237.84, 65.315],
    ["M9", 237.84, 68.315],
    ["M9", 237.84, 71.315],
    ["M9", 237.84, 74.315],
    ["M9", 237.84, 77.315],
    ["M9", 234.64, 65.315],
    ["M9", 234.64, 68.315],
    ["M9", 234.64, 71.315],
    ["M9", 234.64, 74.315],
    ["M9", 234.64, 77.315],
    ["M9", 231.44, 65.315],
    ["M9", 231.44, 68.315],
    ["M9", 231.44, 71.315],
    ["M9", 231.44, 74.315],
    ["M9", 231.44, 77.315],
    ["M9", 228.24, 65.315],
    ["M9", 228.24, 68.315],
    ["M9", 228.24, 71.315],
    ["M9", 228.24, 74.315],
    ["M9", 228.24, 77.315],
    ["M9", 225.04, 65.315],
    ["M9", 225.04, 68.315],
    ["M9", 225.04, 71.315],
    ["M9", 225.04, 74.315],
    ["M9", 225.04, 77.315],
    ["M9", 337.84, 65.315],
    ["M9", 337.84, 68.315],
    ["M9", 337.84, 71.315],
    ["M9", 337.84, 74.315],
    ["M9", 337.84, 77.315],
    ["M9", 334.64, 65.315],
    ["M9", 334.64, 68.315],
    ["M9", 334.64, 71.315],
    ["M9", 334.64, 74.315],
    ["M9", 334.64, 77.315],
    ["M9", 331.44, 65.315],
    ["M9", 331.44, 68.315],
    ["M9", 331.44, 71.315],
    ["M9", 331.44, 74.315],
    ["M9", 331.44, 77.315],
    ["M9", 328.24, 65.315],
    ["M9", 328.24, 68.315],
    ["M9", 328.24, 71.315],
    ["M9", 328.24, 74.315],
    ["M9", 328.24, 77.315],
    ["M9", 325.04, 65.315],
    ["M9", 325.04, 68.315],
    ["M9", 325.04, 71.315],
    ["M9", 325.04, 74.315],
    ["M9", 325.04, 77.315],
    ["M9", 37.84, 15.315],
    ["M9", 37.84, 18.315],
    ["M9", 37.84, 21.315],
    ["M9", 37.84, 24.315],
    ["M9", 37.84, 27.315],
    ["M9", 34.64, 15.315],
    ["M9", 34.64, 18.315],
    ["M9", 34.64, 21.315],
    ["M9", 34.64, 24.315],
    ["M9", 34.64, 27.315],
    ["M9", 31.44, 15.315],
    ["M9", 31.44, 18.315],
    ["M9", 31.44, 21.315],
    ["M9", 31.44, 24.315],
    ["M9", 31.44, 27.315],
    ["M9", 28.24, 15.315],
    ["M9", 28.24, 18.315],
    ["M9", 28.24, 21.315],
    ["M9", 28.24, 24.315],
    ["M9", 28.24, 27.315],
    ["M9", 25.04, 15.315],
    ["M9", 25.04, 18.315],
    ["M9", 25.04, 21.315],
    ["M9", 25.04, 24.315],
    ["M9", 25.04, 27.315],
    ["M9", 137.84, 15.315],
    ["M9", 137.84, 18.315],
    ["M9", 137.84, 21.315],
    ["M9", 137.84, 24.315],
    ["M9", 137.84, 27.315],
    ["M9", 134.64, 15.315],
    ["M9", 134.64, 18.315],
    ["M9", 134.64, 21.315],
    ["M9", 134.64, 24.315],
    ["M9", 134.64, 27.315],
    ["M9", 131.44, 15.315],
    ["M9", 131.44, 18.315],
    ["M9", 131.44, 21.315],
    ["M9", 131.44, 24.315],
    ["M9", 131.44, 27.315],
    ["M9", 128.24, 15.315],
    ["M9", 128.24, 18.315],
    ["M9", 128.24, 21.315],
    ["M9", 128.24, 24.315],
    ["M9", 128.24, 27.315],
    ["M9", 125.04, 15.315],
    ["M9", 125.04, 18.315],
    ["M9", 125.04, 21.315],
    ["M9", 125.04, 24.315],
    ["M9", 125.04, 27.315],
    ["M9", 237.84, 15.315],
    ["M9", 237.84, 18.315],
    ["M9", 237.84, 21.315],
    ["M9", 237.84, 24.315],
    ["M9", 237.84, 27.315],
    ["M9", 234.64, 15.315],
    ["M9", 234.64, 18.315],
    ["M9", 234.64, 21.315],
    ["M9", 234.64, 24.315],
    ["M9", 234.64, 27.315],
    ["M9", 231.44, 15.315],
    ["M9", 231.44, 18.315],
    ["M9", 231.44, 21.315],
    ["M9", 231.44, 24.315],
    ["M9", 231.44, 27.315],
    ["M9", 228.24, 15.315],
    ["M9", 228.24, 18.315],
    ["M9", 228.24, 21.315],
    ["M9", 228.24, 24.315],
    ["M9", 228.24, 27.315],
    ["M9", 225.04, 15.315],
    ["M9", 225.04, 18.315],
    ["M9", 225.04, 21.315],
    ["M9", 225.04, 24.315],
    ["M9", 225.04, 27.315],
    ["M9", 337.84, 15.315],
    ["M9", 337.84, 18.315],
    ["M9", 337.84, 21.315],
    ["M9", 337.84, 24.315],
    ["M9", 337.84, 27.315],
    ["M9", 334.64, 15.315],
    ["M9", 334.64, 18.315],
    ["M9", 334.64, 21.315],
    ["M9", 334.64, 24.315],
    ["M9", 334.64, 27.315],
    ["M9", 331.44, 15.315],
    ["M9", 331.44, 18.315],
    ["M9", 331.44, 21.315],
    ["M9", 331.44, 24.315],
    ["M9", 331.44, 27.315],
    ["M9", 328.24, 15.315],
    ["M9", 328.24, 18.315],
    ["M9", 328.24, 21.315],
    ["M9", 328.24, 24.315],
    ["M9", 328.24, 27.315],
    ["M9", 325.04, 15.315],
    ["M9", 325.04, 18.315],
    ["M9", 325.04, 21.315],
    ["M9", 325.04, 24.315],
    ["M9", 325.04, 27.315],
]
VSS = [
    ["M9", 87.84, 165.315],
    ["M9", 87.84, 168.315],
    ["M9", 87.84, 171.315],
    ["M9", 87.84, 174.315],
    ["M9", 87.84, 177.315],
    ["M9", 84.64, 165.315],
    ["M9", 84.64, 168.315],
    ["M9", 84.64, 171.315],
    ["M9", 84.64, 174.315],
    ["M9", 84.64, 177.315],
    ["M9", 81.44, 165.315],
    ["M9", 81.44, 168.315],
    ["M9", 81.44, 171.315],
    ["M9", 81.44, 174.315],
    ["M9", 81.44, 177.315],
    ["M9", 78.24, 165.315],
    ["M9", 78.24, 168.315],
    ["M9", 78.24, 171.315],
    ["M9", 78.24, 174.315],
    ["M9", 78.24, 177.315],
    ["M9", 75.04, 165.315],
    ["M9", 75.04, 168.315],
    ["M9", 75.04, 171.315],
    ["M9", 75.04, 174.315],
    ["M9", 75.04, 177.315],
    ["M9", 187.84, 165.315],
    ["M9", 187.84, 168.315],
    ["M9", 187.84, 171.315],
    ["M9", 187.84, 174.315],
    ["M9", 187.84, 177.315],
    ["M9", 184.64, 165.315],
    ["M9", 184.64, 168.315],
    ["M9", 184.64, 171.315],
    ["M9", 184.64, 174.315],
    ["M9", 184.64, 177.315],
    ["M9", 181.44, 165.315],
    ["M9", 181.44, 168.315],
    ["M9", 181.44, 171.315],
    ["M9", 181.44, 174.315],
    ["M9", 181.44, 177.315],
    ["M9", 178.24, 165.315],
    ["M9", 178.24, 168.315],
    ["M9", 178.24, 171.315],
    ["M9", 178.24, 174.315],
    ["M9", 178.24, 177.315],
    ["M9", 175.04, 165.315],
    ["M9", 175.04, 168.315],
    ["M9", 175.04, 171.315],
    ["M9", 175.04, 174.315],
    ["M9", 175.04, 177.315],
    ["M9", 287.84, 165.315],
    ["M9", 287.84, 168.315],
    ["M9", 287.84, 171.315],
    ["M9", 287.84, 174.315],
    ["M9", 287.84, 177.315],
    ["M9", 284.64, 165.315],
    ["M9", 284.64, 168.315],
    ["M9", 284.64, 171.315],
    ["M9", 284.64, 174.315],
    ["M9", 284.64, 177.315],
    ["M9", 281.44, 165.315],
    ["M9", 281.44, 168.315],
    ["M9", 281.44, 171.315],
    ["M9", 281.44, 174.315],
    ["M9", 281.44, 177.315],
    ["M9", 278.24, 165.315],
    ["M9", 278.24, 168.315],
    ["M9", 278.24, 171.315],
    ["M9", 278.24, 174.315],
    ["M9", 278.24, 177.315],
    ["M9", 275.04, 165.315],
    ["M9", 275.04, 168.315],
    ["M9", 275.04, 171.315],
    ["M9", 275.04, 174.315],
    ["M9", 275.04, 177.315],
    ["M9", 87.84, 115.315],
    ["M9", 87.84, 118.315],
    ["M9", 87.84, 121.315],
    ["M9", 87.84, 124.315],
    ["M9", 87.84, 127.315],
    ["M9", 84.64, 115.315],
    ["M9", 84.64, 118.315],
    ["M9", 84.64, 121.315],
    ["M9", 84.64, 124.315],
    ["M9", 84.64, 127.315],
    ["M9", 81.44, 115.315],
    ["M9", 81.44, 118.315],
    ["M9", 81.44, 121.315],
    ["M9", 81.44, 124.315],
    ["M9", 81.44, 127.315],
    ["M9", 78.24, 115.315],
    ["M9", 78.24, 118.315],
    ["M9", 78.24, 121.315],
    ["M9", 78.24, 124.315],
    ["M9", 78.24, 127.315],
    ["M9", 75.04, 115.315],
    ["M9", 75.04, 118.315],
    ["M9", 75.04, 121.315],
    ["M9", 75.04, 124.315],
    ["M9", 75.04, 127.315],
    ["M9", 187.84, 115.315],
    ["M9", 187.84, 118.315],
    ["M9", 187.84, 121.315],
    ["M9", 187.84, 124.315],
    ["M9", 187.84, 127.315],
    ["M9", 184.64, 115.315],
    ["M9", 184.64, 118.315],
    ["M9", 184.64, 121.315],
    ["M9", 184.64, 124.315],
    ["M9", 184.64, 127.315],
    ["M9", 181.44, 115.315],
    ["M9", 181.44, 118.315],
    ["M9", 181.44, 121.315],
    ["M9", 181.44, 124.315],
    ["M9", 181.44, 127.315],
    ["M9", 178.24, 115.315],
    ["M9", 178.24, 118.315],
    ["M9", 178.24, 121.315],
    ["M9", 178.24, 124.315],
    ["M9", 178.24, 127.315],
    ["M9", 175.04, 115.315],
    ["M9", 175.04, 118.315],
    ["M9", 175.04, 121.315],
    ["M9", 175.04, 124.315],
    ["M9", 175.04, 127.315],
    ["M9", 287.84, 115.315],
    ["M9", 287.84, 118.315],
    ["M9", 287.84, 121.315],
    ["M9", 287.84, 124.315],
    ["M9", 287.84, 127.315],
    ["M9", 284.64, 115.315],
    ["M9", 284.64, 118.315],
    ["M9", 284.64, 121.315],
    ["M9", 284.64, 124.315],
    ["M9", 284.64, 127.315],
    ["M9", 281.44, 115.315],
    ["M9", 281.44, 118.315],
    ["M9", 281.44, 121.315],
    ["M9", 281.44, 124.315],
    ["M9", 281.44, 127.315],
    ["M9", 278.24, 115.315],
    ["M9", 278.24, 118.315],
    ["M9", 278.24, 121.315],
    ["M9", 278.24, 124.315],
    ["M9", 278.24, 127.315],
    ["M9", 275.04, 115.315],
    ["M9", 275.04, 118.315],
    ["M9", 275.04, 121.315],
    ["M9", 275.04, 124.315],
    ["M9", 275.04, 127.315],
    ["M9", 87.84, 65.315],
    ["M9", 87.84, 68.315],
    ["M9", 87.84, 71.315],
    ["M9", 87.84, 74.315],
    ["M9", 87.84, 77.315],
    ["M9", 84.64, 65.315],
    ["M9", 84.64, 68.315],
    ["M9", 84.64, 71.315],
    ["M9", 84.64, 74.315],
    ["M9", 84.64, 77.315],
    ["M9", 81.44, 65.315],
    ["M9", 81.44, 68.315],
    ["M9", 81.44, 71.315],
    ["M9", 81.44, 74.315],
    ["M9", 81.44, 77.315],
    ["M9", 78.24, 65.315],
    ["M9", 78.24, 68.315],
    ["M9", 78.24, 71.315],
    ["M9", 78.24, 74.315],
    ["M9", 78.24, 77.315],
    ["M9", 75.04, 65.315],
    ["M9", 75.04, 68.315],
    ["M9", 75.04, 71.315],
    ["M9", 75.04, 74.315],
    ["M9", 75.04, 77.315],
    ["M9", 187.84, 65.315],
    ["M9", 187.84, 68.315],
    ["M9", 187.84, 71.315],
    ["M9", 187.84, 74.315],
    ["M9", 187.84, 77.315],
    ["M9", 184.64, 65.315],
    ["M9", 184.64, 68.315],
    ["M9", 184.64, 71.315],
    ["M9", 184.64, 74.315],
    ["M9", 184.64, 77.315],
    ["M9", 181.44, 65.315],
    ["M9", 181.44, 68.315],
    ["M9", 181.44, 71.315],
    ["M9", 181.44, 74.315],
    ["M9", 181.44, 77.315],
    ["M9", 178.24, 65.315],
    ["M9", 178.24, 68.315],
    ["M9", 178.24, 71.315],
    ["M9", 178.24, 74.315],
    ["M9", 178.24, 77.315],
    ["M9", 175.04, 65.315],
    ["M9", 175.04, 68.315],
    ["M9", 175.04, 71.315],
    ["M9", 175.04, 74.315],
    ["M9", 175.04, 77.315],
    ["M9", 287.84, 65.315],
    ["M9", 287.84, 68.315],
    ["M9", 287.84, 71.315],
    ["M9", 287.84, 74.315],
    ["M9", 287.84, 77.315],
    ["M9", 284.64, 65.315],
    ["M9", 284.64, 68.315],
    ["M9", 284.64, 71.315],
    ["M9", 284.64, 74.315],
    ["M9", 284.64, 77.315],
    ["M9", 281.44, 65.315],
    ["M9", 281.44, 68.315],
    ["M9", 281.44, 71.315],
    ["M9", 281.44, 74.315],
    ["M9", 281.44, 77.315],
    ["M9", 278.24, 65.315],
    ["M9", 278.24, 68.315],
    ["M9", 278.24, 71.315],
    ["M9", 278.24, 74.315],
    ["M9", 278.24, 77.315],
    ["M9", 275.04, 65.315],
    ["M9", 275.04, 68.315],
    ["M9", 275.04, 71.315],
    ["M9", 275.04, 74.315],
    ["M9", 275.04, 77.315],
    ["M9", 87.84, 15.315],
    ["M9", 87.84, 18.315],
    ["M9", 87.84, 21.315],
    ["M9", 87.84, 24.315],
    ["M9", 87.84, 27.315],
    ["M9", 84.64, 15.315],
    ["M9", 84.64, 18.315],
    ["M9", 84.64, 21.315],
    ["M9", 84.64, 24.315],
    ["M9", 84.64, 27.315],
    ["M9", 81.44, 15.315],
    ["M9", 81.44, 18.315],
    ["M9", 81.44, 21.315],
    ["M9", 81.44, 24.315],
    ["M9", 81.44, 27.315],
    ["M9", 78.24, 15.315],
    ["M9", 78.24, 18.315],
    ["M9", 78.24, 21.315],
    ["M9", 78.24, 24.315],
    ["M9", 78.24, 27.315],
    ["M9", 75.04, 15.315],
    ["M9", 75.04, 18.315],
    ["M9", 75.04, 21.315],
    ["M9", 75.04, 24.315],
    ["M9", 75.04, 27.315],
    ["M9", 187.84, 15.315],
    ["M9", 187.84, 18.315],
    ["M9", 187.84, 21.315],
    ["M9", 187.84, 24.315],
    ["M9", 187.84, 27.315],
    ["M9", 184.64, 15.315],
    ["M9", 184.64, 18.315],
    ["M9", 184.64, 21.315],
    ["M9", 184.64, 24.315],
    ["M9", 184.64, 27.315],
    ["M9", 181.44, 15.315],
    ["M9", 181.44, 18.315],
    ["M9", 181.44, 21.315],
    ["M9", 181.44, 24.315],
    ["M9", 181.44, 27.315],
    ["M9", 178.24, 15.315],
    ["M9", 178.24, 18.315],
    ["M9", 178.24, 21.315],
    ["M9", 178.24, 24.315],
    ["M9", 178.24, 27.315],
    ["M9", 175.04, 15.315],
    ["M9", 175.04, 18.315],
    ["M9", 175.04, 21.315],
    ["M9", 175.04, 24.315],
    ["M9", 175.04, 27.315],
    ["M9", 287.84, 15.315],
    ["M9", 287.84, 18.315],
    ["M9", 287.84, 21.315],
    ["M9", 287.84, 24.315],
    ["M9", 287.84, 27.315],
    ["M9", 284.64, 15.315],
    ["M9", 284.64, 18.315],
    ["M9", 284.64, 21.315],
    ["M9", 284.64, 24.315],
    ["M9", 284.64, 27.315],
    ["M9", 281.44, 15.315],
    ["M9", 281.44, 18.315],
    ["M9", 281.44, 21.315],
    ["M9", 281.44, 24.315],
    ["M9", 281.44, 27.315],
    ["M9", 278.24, 15.315],
    ["M9", 278.24, 18.315],
    ["M9", 278.24, 21.315],
    ["M9", 278.24, 24.315],
    ["M9", 278.24, 27.315],
    ["M9", 275.04, 15.315],
    ["M9", 275.04, 18.315],
    ["M9", 275.04, 21.315],
    ["M9", 275.04, 24.315],
    ["M9", 275.04, 27.315],
]
