// modes cases
