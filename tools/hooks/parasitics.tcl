# WIRE ESTIMATES
# laypnr prices estimated wires from the extraction rules once it has read
# them. On global routes the core clock then reached the registers within
# 1 ps of the extracted figure, against up to 27 ps late with the platform's
# wire values alone.
set_extraction_rules_file -flow $platform/rcx_patterns.rules
