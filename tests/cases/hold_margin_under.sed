s/^worst\tmin\t.*/worst\tmin\t0.002000/
