# A-scan reference model
