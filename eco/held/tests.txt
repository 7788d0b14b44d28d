+test=errors,held
