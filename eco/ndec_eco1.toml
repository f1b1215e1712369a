include = ["signoff/ndec.limits.toml", "signoff/ndec_settings.toml"]
design = "build/ndec_eco1/src/design.json"

# PATCHED SOURCES AND ECO LAYOUT
# make eco1-src writes the patched copy of the sources, and make eco1-final
# the layout that the ECO makes from the frozen design's final database.
[files]
synth = "build/ndec_eco1/synth/ndec.v"
odb = "build/ndec_eco1/final/ndec.odb"
gds = "build/ndec_eco1/final/ndec.gds"

# FROZEN LAYOUT
[frozen]
start = "build/ndec/final/ndec.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_has._1973_", "u_has._1974_", "u_has._1975_", "u_has._1976_", "u_has._1977_", "u_has._1978_",
  "u_has._1979_", "u_has._1980_", "u_has._1981_", "u_has._1982_", "u_has._1983_", "u_has._1984_",
  "u_has._1985_", "u_has._1986_", "u_has._1987_", "u_has._1988_", "u_has._1989_", "u_has._1990_",
  "u_has._1991_", "u_has._1992_", "u_has._1993_", "u_has._1994_", "u_has._1995_", "u_has._1996_",
  "u_has._1997_", "u_has._1998_", "u_has._1999_", "u_has._2000_", "u_has._2001_", "u_has._2002_",
  "u_has._2003_", "u_has._2004_", "u_has._2005_", "u_has._2006_", "u_has._2007_", "u_has._2008_",
  "u_has._2009_", "u_has._2010_", "u_has._2011_", "u_has._2012_", "u_has._2013_", "u_has._2014_",
  "u_has._2015_", "u_has._2016_", "u_has._2017_", "u_has._2018_", "u_has._2019_", "u_has._2020_",
  "u_has._2021_", "u_has._2022_", "u_has._2023_", "u_has._2024_", "u_has._2025_", "u_has._2026_",
  "u_has._2027_", "u_has._2028_", "u_has._2029_", "u_has._2030_", "u_has._2031_", "u_has._2032_",
  "u_has._2033_", "u_has._2034_", "u_has._2035_", "u_has._2036_", "u_has._2037_", "u_has._2038_",
  "u_has._2039_", "u_has._2040_", "u_has._2041_", "u_has._2042_", "u_has._2043_", "u_has._2044_",
  "u_has._2045_", "u_has._2052_", "u_has._2053_", "u_has._2054_", "u_has._2055_", "u_has._2056_",
  "u_has._2057_", "u_has._2060_", "u_has._2061_", "u_has._2062_", "u_has._2063_", "u_has._2065_",
  "u_has._2066_", "u_has._2067_", "u_has._2069_", "u_has._2070_", "u_has._2072_", "u_has._2073_",
  "u_has._2074_", "u_has._2076_", "u_has._2077_", "u_has._2079_", "u_has._2080_", "u_has._2081_",
  "u_has._2082_", "u_has._2083_", "u_has._2085_", "u_has._2086_", "u_has._2087_", "u_has._2088_",
  "u_has._2089_", "u_has._2091_", "u_has._2092_", "u_has._2093_", "u_has._2094_", "u_has._2096_",
  "u_has._2097_", "u_has._2098_", "u_has._2099_", "u_has._2100_", "u_has._2102_", "u_has._2103_",
  "u_has._2104_", "u_has._2105_", "u_has._2107_", "u_has._2108_", "u_has._2109_", "u_has._2110_",
  "u_has._2111_", "u_has._2112_", "u_has._2113_", "u_has._2114_", "u_has._2115_", "u_has._2116_",
  "u_has._2117_", "u_has._2118_", "u_has._2119_", "u_has._2120_", "u_has._2121_", "u_has._2122_",
  "u_has._2123_", "u_has._2124_", "u_has._2125_", "u_has._2126_", "u_has._2127_", "u_has._2128_",
  "u_has._2129_", "u_has._2130_", "u_has._2131_", "u_has._2132_", "u_has._2133_", "u_has._2134_",
  "u_has._2135_", "u_has._2136_", "u_has._2137_", "u_has._2138_", "u_has._2139_", "u_has._2140_",
  "u_has._2141_", "u_has._2142_", "u_has._2143_", "u_has._2144_", "u_has._2145_", "u_has._2146_",
  "u_has._2147_", "u_has._2148_", "u_has._2149_", "u_has._2150_", "u_has._2151_", "u_has._2152_",
  "u_has._2153_", "u_has._2154_", "u_has._2155_", "u_has._2156_", "u_has._2157_", "u_has._2158_",
  "u_has._2159_", "u_has._2160_", "u_has._2161_", "u_has._2162_", "u_has._2163_", "u_has._2164_",
  "u_has._2165_", "u_has._2166_", "u_has._2167_", "u_has._2168_", "u_has._2169_", "u_has._2170_",
  "u_has._2171_", "u_has._2172_", "u_has._2173_", "u_has._2174_", "u_has._2175_", "u_has._2176_",
  "u_has._2177_", "u_has._2178_", "u_has._2179_", "u_has._2180_", "u_has._2181_", "u_has._2182_",
  "u_has._2183_", "u_has._2184_", "u_has._2186_", "u_has._2187_", "u_has._3080_", "u_has._3081_",
  "u_has._3082_", "u_has._3083_", "u_has._3084_"
]
reason = "the 201 gates of the old fan-in cones of u_has/used_mask and u_has/free_held drive nothing after the ECO and are removed; build/ndec_eco1/functional_eco/removed_cells.txt lists them"

# ECO TARGETS
# Set from the ECO's plan: the new cones have 174 cells, at most 26 buffers may
# be added for the leaf nets, and each new cell takes the place of at most two
# fill cells and leaves at most two gaps that are filled again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 700

[[goal]]
figure = "nets_rerouted"
max = 500

# HAND-OFF VIEWS
# Pins and outline are frozen, so the abstract equals the release's.
[[rebuilt]]
committed = "views/ndec.lef"
built = "build/ndec_eco1/views/ndec.lef"

[[rebuilt]]
committed = "views/eco1/ndec_func_*.lib"
built = "build/ndec_eco1/views/ndec_func_*.lib"

[[rebuilt]]
committed = "views/eco1/ndec_shift_*.lib"
built = "build/ndec_eco1/views/ndec_shift_*.lib"

[[rebuilt]]
committed = "views/eco1/ndec_*.sdc"
built = "build/ndec_eco1/views/ndec_*.sdc"
