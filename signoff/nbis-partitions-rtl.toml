[[macro]]
name = "detect"

[[macro]]
name = "excise"
