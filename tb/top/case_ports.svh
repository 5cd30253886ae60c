// ports cases
