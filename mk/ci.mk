# continuous integration steps
