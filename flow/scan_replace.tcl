# Scan flops replace the plain ones before the grid is built; on IHP a later swap crashes pdngen
scan_replace
