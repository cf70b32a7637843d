# Scan chains

set scan_chains 8
set core_chains 7
