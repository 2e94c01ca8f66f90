puts helper
