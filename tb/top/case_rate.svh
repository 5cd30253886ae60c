// rate cases
