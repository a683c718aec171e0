# ECO revision of vce
