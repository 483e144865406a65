# Settings from the environment, and inputs that must exist

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require {path} {
  if {![file readable $path]} {
    puts "FAIL input missing: $path"
    exit 1
  }
  return $path
}
