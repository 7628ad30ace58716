// widths of the long-pattern configuration, 1,024-word pattern banks
-G POSITION_WIDTH=17
-G PATTERN_MAX_BITS=131072
-G LENGTH_WIDTH=18
-G LOAD_WORD_WIDTH=13
-G ADDRESS_WIDTH=10
-G CONFIG_VALUE=131072
