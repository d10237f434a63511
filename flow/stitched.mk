# SCAN
# The chains are stitched after placement: the checks read this file after flow/config.mk for
# databases from the scan stage on.
SCAN_CHAINS_STITCHED = 1
