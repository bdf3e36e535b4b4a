# Spare list with a location that is not a number
# Fails with: unparsed location
3s/\t[0-9.]*\t/\tnear\t/2
